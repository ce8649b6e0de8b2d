# Settling time of every two-flop synchronizer of a routed layout

source [file join [file dirname [info script]] .. flow common.tcl]
set out_file $::env(SYNC_SETTLING)
set mode [expr {[info exists ::env(GRADE_MODE)] ? $::env(GRADE_MODE) : "func"}]
set ::clock_tree_built 1

# Load the routed layout with the mode's constraints at SS
read_libraries {ss}
read_db $results_dir/10_final.odb
read_sdc [file join [file dirname $sdc_file] ${design}_$mode.sdc]
source $platform_dir/setRC.tcl
read_spef $results_dir/$design.spef

# Time each first stage to the flop that it feeds
# The slack of that path is the time left for a metastable first stage to settle.
set out [open $out_file w]
puts $out "synchronizer,bit,clock,period_ps,settling_ps"
set count 0
foreach first [get_cells -hierarchical *_sync.first_stage*] {
  set name [get_full_name $first]
  regexp {^(.*_sync)\.first_stage(.*)\$} $name -> sync bit
  set seconds [get_cells -quiet "${sync}.q${bit}\$* ${sync}.second_stage${bit}\$*"]
  if {![llength $seconds]} {
    error "sync settling: no second stage for $name"
  }
  set path [find_timing_paths -from $first -to $seconds -path_delay max]
  if {![llength $path]} {
    # A copy that the flow made of a reset synchronizer's first stage feeds no second stage
    puts $out [format "%s,%s,,,no timed path to a second stage" $sync [string trim $bit {[]}]]
    continue
  }
  set clock [get_property [get_property $path endpoint_clock] name]
  set period [get_property [get_clocks $clock] period]
  puts $out [format "%s,%s,%s,%.0f,%.1f" $sync [string trim $bit {[]}] $clock $period [get_property $path slack]]
  incr count
}
close $out
puts "sync settling: $count synchronizer bits written to $out_file"
