# Near-critical buffer_clk endpoints of a layout stage

source [file join [file dirname [info script]] .. flow common.tcl]
set stage [expr {[info exists ::env(GRADE_STAGE)] ? $::env(GRADE_STAGE) : "6_place"}]
set out_file $::env(GRADE_PATHS)

# Time placed stages with ideal clocks, later ones with the built tree
set placed [regexp {^[4-6]_} $stage]
set ::clock_tree_built [expr {!$placed}]
load_stage $stage.odb

# Estimate or read the wires as the stage allows
if {$placed} {
  estimate_parasitics -placement
} elseif {$stage eq "10_final"} {
  read_spef $results_dir/$design.spef
} else {
  estimate_parasitics -global_routing
}

# Report every endpoint within the margin of the period
set period [get_property [get_clocks buffer_clk] period]
set margin [expr {0.05 * $period}]
puts "grade paths: $stage, buffer_clk period $period ps, endpoints with setup slack under $margin ps"
report_checks -path_delay max -to [get_clocks buffer_clk] -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $margin -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out_file
puts "grade paths: written to $out_file"
