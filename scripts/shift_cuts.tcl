# Shift-mode hold cuts of the crossings

set enable_port scan_en
set depth_limit 64

foreach name {SHIFT_CUTS_DB SHIFT_CUTS_CHAINS SHIFT_CUTS_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "shift cuts: FAIL: $name is not set or names no file"
    exit 1
  }
}

# Load the layout
read_db $::env(SHIFT_CUTS_DB)
set block [ord::get_db_block]
puts "shift cuts: [file tail $::env(SHIFT_CUTS_DB)] against [file tail $::env(SHIFT_CUTS_CHAINS)]"

# Read the chain list
# Instance names keep their escapes, so the lines are split by regexp, not as Tcl lists.
set chain_ports [dict create]
set chain_cells [dict create]
set position_of [dict create]
set unread 0
set channel [open $::env(SHIFT_CUTS_CHAINS)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[regexp {^chain (\d+) \S+ \d+ \d+ (\S+) \S+$} $line -> chain port]} {
    dict set chain_ports $chain $port
  } elseif {[regexp {^cell (\d+) (\d+) (\S+)$} $line -> chain position name]} {
    dict set chain_cells $chain $position $name
    dict lappend position_of $name [list $chain $position]
  } else {
    incr unread
  }
}
close $channel
if {$unread > 0 || [dict size $position_of] == 0} {
  puts "shift cuts: FAIL: the chain list has $unread unread lines and [dict size $position_of] cells"
  exit 1
}
puts "shift cuts: [dict size $chain_ports] chains, [dict size $position_of] cells in the chain list"

# Record the shift branch's exceptions instead of applying them
# Each get_pins pattern is matched alone, so that one that matches nothing is seen.
set pattern_counts [dict create]
set cuts {}
set uncovered {}

rename ::get_pins ::shift_cuts_get_pins
proc ::get_pins {args} {
  set flags [lrange $args 0 end-1]
  set patterns [lindex $args end]
  set found [dict create]
  set counts {}
  foreach pattern $patterns {
    set pins [::shift_cuts_get_pins -quiet {*}$flags $pattern]
    lappend counts $pattern [llength $pins]
    foreach pin $pins {
      dict set found $pin 1
    }
  }
  set result [dict keys $found]
  dict set ::pattern_counts $result $counts
  return $result
}

proc record_cut {command args} {
  set frame [info frame -2]
  set where [file tail [info script]]
  if {[dict exists $frame line]} {
    append where ":[dict get $frame line]"
  }
  if {$command ne "set_false_path"} {
    lappend ::uncovered "$command at $where"
    return
  }
  set kind "setup and hold"
  if {"-hold" in $args} {
    set kind hold
  } elseif {"-setup" in $args} {
    set kind setup
  }
  set to ""
  set from ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    switch -- [lindex $args $index] {
      -to {set to [lindex $args [incr index]]}
      -from {set from [lindex $args [incr index]]}
    }
  }
  lappend ::cuts [list $where $kind $from $to]
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command ::shift_cuts_$command
  proc ::$command {args} "record_cut $command {*}\$args"
}

# Evaluate the crossings in shift
set sdc_mode shift
set ring_clock scan_clk
source $::env(SHIFT_CUTS_SDC)
puts "shift cuts: [llength $cuts] cuts in the shift branch of [file tail $::env(SHIFT_CUTS_SDC)]"

# Follow a pin back through buffers and inverters to what drives it
proc trace_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < $::depth_limit} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "no net" $inversions]
    }
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers [list port $bterm]
      }
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend drivers [list cell $pin]
      }
    }
    if {[llength $drivers] != 1} {
      return [list none "[llength $drivers] drivers on net [$net getName]" $inversions]
    }
    lassign [lindex $drivers 0] kind driver
    if {$kind eq "port"} {
      return [list port [$driver getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set output [[$driver getMTerm] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|CKBUF|HB[0-9])} $master]} {
      return [list cell "[$inst getName]/$output" $inversions $master]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return [list none "$master [$inst getName] has no input A" $inversions]
    }
    set net [$input getNet]
  }
  return [list none "more than $::depth_limit buffers deep" $inversions]
}

# Judge every endpoint of every cut
set failed_cuts {}
set cut_index 0
foreach cut $cuts {
  incr cut_index
  lassign $cut where kind from to
  puts "shift cuts: cut $cut_index at $where ($kind), from [llength $from] cells"
  set faults {}

  if {$to eq "" || ![dict exists $pattern_counts $to]} {
    lappend faults "its -to is not a get_pins list, which this check cannot read"
    set to {}
  } else {
    foreach {pattern count} [dict get $pattern_counts $to] {
      puts [format "  %6d pins  %s" $count $pattern]
      if {$count == 0} {
        lappend faults "pattern $pattern matches no pin"
      }
    }
  }

  set scan_flops 0
  set enabled 0
  set chained 0
  set flop_faults 0
  foreach pin $to {
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match "*dbITerm*" $iterm]} {
      lappend faults "[get_full_name $pin] is not an instance pin"
      continue
    }
    set inst [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set reasons {}

    # a scan flop, cut at its data pin
    set scan_input [$inst findITerm SI]
    set scan_enable [$inst findITerm SE]
    if {![regexp {^SDF\w*_ASAP7_75t_} $master] || $scan_input eq "NULL" || $scan_enable eq "NULL"} {
      lappend reasons "$master is not a scan flop"
    } elseif {$pin_name ne "D"} {
      lappend reasons "cut at $pin_name, not D"
    } else {
      incr scan_flops
    }

    # enabled from scan_en with even inversion, since SDF cells take SI while SE is high
    if {$scan_enable ne "NULL"} {
      lassign [trace_source $scan_enable] source_kind source inversions source_master
      if {$source_kind ne "port" || $source ne $enable_port} {
        lappend reasons "SE from [string trim "$source_master $source"], not $enable_port"
      } elseif {$inversions % 2} {
        lappend reasons "SE is $enable_port inverted ($inversions inverters)"
      } else {
        incr enabled
      }
    }

    # stitched behind its predecessor in the chain list
    if {$scan_input ne "NULL"} {
      lassign [trace_source $scan_input] source_kind source inversions source_master
      set source_text [string trim "$source_master $source"]
      if {![dict exists $position_of $name]} {
        lappend reasons "not in the chain list, SI from $source_text"
      } elseif {[llength [dict get $position_of $name]] > 1} {
        lappend reasons "listed [llength [dict get $position_of $name]] times in the chain list"
      } else {
        lassign [lindex [dict get $position_of $name] 0] chain position
        if {$position == 0} {
          set expected [list port [dict get $chain_ports $chain]]
        } else {
          set expected [list cell "[dict get $chain_cells $chain [expr {$position - 1}]]/QN"]
        }
        if {[list $source_kind $source] ne $expected} {
          lappend reasons "SI from $source_text, not [lindex $expected 1] (chain $chain position $position)"
        } else {
          incr chained
        }
      }
    }

    if {[llength $reasons] > 0} {
      incr flop_faults
      if {$flop_faults <= 20} {
        puts "  FAIL $name: [join $reasons {; }]"
      }
    }
  }
  if {$flop_faults > 20} {
    puts "  ... and [expr {$flop_faults - 20}] more flops fail"
  }
  if {$flop_faults > 0} {
    lappend faults "$flop_faults endpoints fail"
  }

  puts [format "  %6d endpoints, %d scan flops cut at D, %d enabled from %s, %d stitched in their chains" \
    [llength $to] $scan_flops $enabled $enable_port $chained]
  foreach fault $faults {
    puts "  $fault"
  }
  if {[llength $faults] == 0 && [llength $to] > 0} {
    puts "shift cuts: cut $cut_index: PASS"
  } else {
    puts "shift cuts: cut $cut_index: FAIL"
    lappend failed_cuts $cut_index
  }
}

# Give the verdict
foreach item $uncovered {
  puts "shift cuts: FAIL: $item is an exception that this check does not cover"
}
if {[llength $cuts] == 0} {
  puts "shift cuts: FAIL: the shift branch holds no set_false_path"
  exit 1
}
if {[llength $failed_cuts] > 0 || [llength $uncovered] > 0} {
  puts "shift cuts: FAILED, cuts [join $failed_cuts {, }] of [llength $cuts]"
  exit 1
}
puts "shift cuts: all [llength $cuts] cuts PASS"
