# Worst paths of a routed layout at one speed grade, with and without derates

source [file join [file dirname [info script]] .. flow common.tcl]
set out_dir $::env(GRADE_OUT)
set mode [expr {[info exists ::env(GRADE_MODE)] ? $::env(GRADE_MODE) : "func"}]
set ::clock_tree_built 1

# Load the routed layout with the mode's constraints
read_libraries {ss}
read_db $results_dir/10_final.odb
read_sdc [file join [file dirname $sdc_file] ${design}_$mode.sdc]
source $platform_dir/setRC.tcl
read_spef $results_dir/$design.spef
set period [get_property [get_clocks buffer_clk] period]
puts "grade split: $mode at SS, buffer_clk period $period ps"

# Report the worst path to every buffer_clk endpoint and port
proc report_all {file} {
  global period
  set fields {input_pin fanout cap slew}
  report_checks -path_delay max -to [get_clocks buffer_clk] -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $period -format full_clock_expanded -fields $fields -digits 1 > $file
  report_checks -path_delay max -from [get_clocks buffer_clk] -to [all_outputs] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $period -format full_clock_expanded -fields $fields -digits 1 >> $file
}
report_all $out_dir/paths_derated.txt

# Again without on-chip variation, to show what the derates take
unset_timing_derate
report_all $out_dir/paths_nominal.txt
puts "grade split: written to $out_dir"
