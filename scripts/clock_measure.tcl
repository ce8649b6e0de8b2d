# Clock insertion and skew

source [file join [file dirname [info script]] .. flow common.tcl]

set insertion_limit 350.0
set skew_limit 80.0
set controllers {
  fabric_clk u_fabric_occ
  buffer_clk u_buffer_occ
}

# Load the layout at the slow corner
read_libraries {ss}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
# Read the functional mode, not the flow's own: there test_mode and scan_en are free,
# and their paths through the clock gates' enables reach the clock pins as data,
# which would count as arrivals of the clock. A case may name a file of its own that
# sources the functional mode and changes it.
set clock_sdc [file join [file dirname $sdc_file] ${design}_func.sdc]
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
  set clock_sdc $::env(CLOCK_SDC)
}
read_sdc $clock_sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted, $::env(CLOCK_SPEF)"
} elseif {![catch {estimate_parasitics -global_routing}]} {
  set parasitics "estimated from global routes"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, since the layout has no routes"
}

# Keep the derates of the constraints
# The targets hold with on-chip variation, so the latest sink is judged by its late
# arrival and the earliest by its early one, each with the derate that the constraints
# give it.
puts "clock measure: [file tail $::env(CLOCK_DB)] at SS, parasitics $parasitics, derates of $clock_sdc"
foreach {clock controller} $controllers {
  puts [format "clock measure: %s period %.0f ps in the constraints read" $clock [get_property [get_clocks $clock] period]]
}

set passed 0
set failed 0
proc judge {ok text} {
  upvar passed passed failed failed
  if {$ok} {
    incr passed
    puts "clock measure: pass: $text"
  } else {
    incr failed
    puts "clock measure: FAIL: $text"
  }
}

# Arrivals of the rising edge at the timed sinks, earliest first
proc sink_arrivals {sinks property} {
  set arrivals {}
  foreach pin $sinks {
    set arrival [get_property $pin $property]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  return [lsort -real -index 0 $arrivals]
}

foreach {clock controller} $controllers {
  # every register and macro clock pin behind the controller
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match "${controller}.*" [get_full_name [get_property $pin instance]]]} {
      lappend sinks $pin
    }
  }
  foreach pin [get_pins -hierarchical */* -filter "is_clock == 1"] {
    set cell [get_property [get_property $pin instance] liberty_cell]
    if {$cell ne "" && [regexp {^fake} [get_name $cell]] && $clock in [lmap c [get_property $pin clocks] {get_name $c}]} {
      lappend sinks $pin
    }
  }
  set sinks [lsort -unique $sinks]
  set clock_sinks($clock) $sinks

  # early and late arrivals
  set early [sink_arrivals $sinks arrival_min_rise]
  set late [sink_arrivals $sinks arrival_max_rise]
  set timed [expr {min([llength $early], [llength $late])}]
  if {$timed == 0} {
    judge 0 "$clock reaches no register behind $controller"
    continue
  }
  lassign [lindex $early 0] earliest earliest_pin
  lassign [lindex $late end] latest latest_pin
  set sum 0.0
  foreach item $late {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  set mean [expr {$sum / [llength $late]}]
  set root_pin [get_pins -quiet ${controller}.u_clock_mux.u_or/Y]
  set root [expr {[llength $root_pin] ? [format %.1f [get_property $root_pin arrival_max_rise]] : "unknown"}]

  # report and judge
  puts [format "clock measure: %s: %d sinks, %d timed; controller output at %s ps, late" $clock [llength $sinks] $timed $root]
  puts [format "  earliest %7.1f ps, early  %s" $earliest $earliest_pin]
  puts [format "  mean     %7.1f ps, late" $mean]
  puts [format "  latest   %7.1f ps, late   %s" $latest $latest_pin]
  judge [expr {[llength $early] == [llength $sinks] && [llength $late] == [llength $sinks]}] "$clock times $timed of [llength $sinks] sinks"
  judge [expr {$latest <= $insertion_limit}] [format "%s insertion %.1f ps derated, at most %.0f" $clock $latest $insertion_limit]
  judge [expr {$latest - $earliest <= $skew_limit}] [format "%s skew %.1f ps derated, at most %.0f" $clock [expr {$latest - $earliest}] $skew_limit]
}

# Show the nominal tree beside it, not judged
unset_timing_derate
foreach {clock controller} $controllers {
  set early [sink_arrivals $clock_sinks($clock) arrival_min_rise]
  set late [sink_arrivals $clock_sinks($clock) arrival_max_rise]
  if {[llength $early] == 0 || [llength $late] == 0} {
    continue
  }
  set latest [lindex $late end 0]
  puts [format "clock measure: info, not judged: %s without derates: insertion %.1f ps, skew %.1f ps early to late, %.1f ps late to late" \
    $clock $latest [expr {$latest - [lindex $early 0 0]}] [expr {$latest - [lindex $late 0 0]}]]
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
