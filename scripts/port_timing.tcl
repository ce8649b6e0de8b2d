# Port timing of the block at one corner

set design $::env(DESIGN_NAME)
set side $::env(TIMING_SIDE)
set corner $::env(VIEW_CORNER)
set out_file $::env(TIMING_OUT)
set faults {}
puts "timing: $side side at $corner"

# Read the clocks and the budgeted ports of the functional mode
set file [open $::env(VIEW_FUNC_SDC)]
set func_text [read $file]
close $file
set periods [dict create]
set port_clock [dict create]
foreach line [split $func_text "\n"] {
  if {[regexp {^create_clock\s+-name\s+\{?(\w+)\}?\s+-period\s+([\d.]+)} $line -> clock period]} {
    dict set periods $clock $period
  } elseif {[regexp {^set_(input|output)_delay\s.*-clock\s+\[get_clocks\s+\{?(\w+)\}?\].*\[get_ports\s+(\{[^\}]*\}|[^\]]+)\]\s*$} $line -> direction clock ports]} {
    foreach port [string trim $ports "{}"] {
      dict set port_clock $port $clock
    }
  }
}
if {![dict size $periods] || ![dict size $port_clock]} {
  error "timing: no clocks or no port budgets in $::env(VIEW_FUNC_SDC)"
}
puts "timing: [dict size $periods] clocks and [dict size $port_clock] budgeted port bits in the functional mode"

# Read the Liberty view around a wrapper, or the routed block with its parasitics
switch $side {
  model {
    read_liberty $::env(VIEW_MODEL)
    read_verilog $::env(WRAPPER_NETLIST)
    link_design ${design}_view
    set_cmd_units -time ps -capacitance fF
    set cell [get_lib_cells */$design]

    # Check that the clock ports are clocks of the view
    dict for {clock period} $periods {
      set pin [get_lib_pins -quiet */$design/$clock]
      if {![llength $pin]} {
        lappend faults "clock $clock is no pin of the view"
      } elseif {![get_property $pin is_clock]} {
        lappend faults "pin $clock is not a clock in the view"
      } else {
        puts "timing: pin $clock is a clock"
      }
    }

    # Gather the arcs of each pin by role and related pin
    set arcs [dict create]
    set roles [dict create]
    foreach arc_set [concat {*}[get_timing_edges -of_objects $cell]] {
      set from_port [$arc_set from]
      set to_port [$arc_set to]
      if {$from_port eq "NULL" || $to_port eq "NULL"} {
        dict incr roles "[$arc_set role] without a related pin"
        continue
      }
      set from [$from_port name]
      set to [$to_port name]
      set role [$arc_set role]
      dict incr roles $role
      if {$role in {setup hold recovery removal}} {
        dict lappend arcs $to "$role:$from"
      } else {
        dict lappend arcs $to "$role:$from"
        dict lappend arcs $from "$role>$to"
      }
    }
    dict for {role count} $roles {
      puts "timing: $count arc sets of role $role"
    }

    # Check that every port has arcs, and those with a budget to their own clock
    set without_arcs 0
    set unbudgeted [dict create]
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {[dict exists $periods $name]} {
        continue
      }
      set bus [regsub {\[\d+\]$} $name ""]
      set found {}
      foreach key [list $name $bus] {
        if {[dict exists $arcs $key]} {
          set found [concat $found [dict get $arcs $key]]
        }
      }
      if {![llength $found]} {
        lappend faults "port $name has no timing arc"
        incr without_arcs
        continue
      }
      if {[dict exists $port_clock $name]} {
        set clock [dict get $port_clock $name]
        if {[get_property $port direction] eq "input"} {
          set needed [list setup:$clock hold:$clock]
        } else {
          set needed [list "Reg Clk to Q:$clock"]
        }
        foreach arc $needed {
          if {$arc ni $found} {
            lappend faults "port $name has no arc $arc"
          }
        }
      } else {
        dict set unbudgeted $bus [lsort -unique [concat [expr {[dict exists $unbudgeted $bus] ? [dict get $unbudgeted $bus] : {}}] $found]]
      }
    }
    dict for {bus found} $unbudgeted {
      puts "timing: $bus, no budget in the functional mode, arcs [join $found {, }]"
    }
    puts "timing: [llength [get_ports *]] port bits, $without_arcs without an arc"
  }
  block {
    foreach library $::env(VIEW_LIBERTY) {
      read_liberty $library
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design $design
    set_cmd_units -time ps -capacitance fF
    puts "timing: linked $::env(VIEW_NETLIST)"

    read_spef $::env(VIEW_SPEF)
    puts "timing: read $::env(VIEW_SPEF)"
  }
  default {
    error "timing: no side $side"
  }
}

# Take the derates of the functional mode and no other constraint on both sides
# The view's clock-to-output arcs are cell delays, which the top derates as it does its
# own cells, while its checks already hold the block's derated paths.
foreach line [split $func_text "\n"] {
  if {[string match "set_timing_derate *" $line]} {
    if {[catch {eval $line} message]} {
      puts "timing: $line: $message"
    } else {
      puts "timing: $line"
    }
  }
}

# Time every budgeted port bit from its clock at the port
dict for {clock period} $periods {
  if {![llength [get_clocks -quiet $clock]]} {
    create_clock -name $clock -period $period [get_ports $clock]
  }
}
set_propagated_clock [all_clocks]
set_load 4 [all_outputs]

# Give every budgeted port a zero delay at its clock port, then time each bit
dict for {name clock} $port_clock {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# Take each figure before the next search, which frees the paths of the last one
proc worst_path {figure args} {
  set ends [find_timing_paths {*}$args]
  if {![llength $ends]} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] $figure]]
}

set out [open $out_file w]
puts $out "# port direction clock setup_ps hold_ps clock_to_output_max_ps clock_to_output_min_ps"
set untimed 0
dict for {name clock} $port_clock {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set setup_slack [worst_path slack -from $port -to [get_clocks $clock] -path_delay max]
    set hold_slack [worst_path slack -from $port -to [get_clocks $clock] -path_delay min]
    if {$setup_slack eq "" || $hold_slack eq ""} {
      lappend faults "input $name is not timed against $clock"
      incr untimed
      continue
    }
    set setup [expr {[dict get $periods $clock] - $setup_slack}]
    puts $out [format "%s input %s %.2f %.2f - -" $name $clock $setup [expr {-$hold_slack}]]
  } else {
    set late [worst_path data_arrival_time -from [get_clocks $clock] -to $port -path_delay max]
    set early [worst_path data_arrival_time -from [get_clocks $clock] -to $port -path_delay min]
    if {$late eq "" || $early eq ""} {
      lappend faults "output $name is not timed from $clock"
      incr untimed
      continue
    }
    puts $out [format "%s output %s - - %.2f %.2f" $name $clock $late $early]
  }
}
close $out
puts "timing: [dict size $port_clock] port bits into $out_file, $untimed not timed"

if {[llength $faults]} {
  foreach fault $faults {
    puts "timing: FAIL: $fault"
  }
  exit 1
}
puts "timing: $side side done"
