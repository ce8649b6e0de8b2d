# Clock tree and post-tree repair

source [file join [file dirname [info script]] common.tcl]
load_stage 6_place.odb {ss ff}

set block [ord::get_db_block]

# Move each controller to the centroid of its sinks
# The controller's gates, its flops and the logic that drives its gate enables go to
# the middle of the registers that it clocks; the legalizer then finds them room. The
# pin reaches the controller over one long trunk.
foreach controller {u_fabric_occ u_buffer_occ u_ring_clock_mux} {
  set net [controller_net $controller]
  set x 0.0
  set y 0.0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr sinks
  }
  set x [expr {round($x / $sinks)}]
  set y [expr {round($y / $sinks)}]

  set moved {}
  foreach inst [$block getInsts] {
    if {[string match $controller.* [$inst getName]]} {
      lappend moved $inst
    }
  }
  foreach gate $moved {
    set enable [$gate findITerm ENA]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
      foreach driver [[$enable getNet] getITerms] {
        if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isSequential]} {
          lappend moved [$driver getInst]
        }
      }
    }
  }
  foreach inst $moved {
    $inst setLocation $x $y
  }
  puts [format "cts: %s and %d cells to (%.1f, %.1f) um, the centroid of %d sinks" \
    $controller [expr {[llength $moved] - 1}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] $sinks]
}
detailed_placement

# Copy each register group's gate among its registers
# A group's registers are halved across the longer side of their box until each part
# holds at most 28, and each part gets a copy of the gate at its centre, sized like a
# leaf buffer. A copy then takes the place of a leaf buffer, so that a gated register
# is clocked no later than the others. Every copy keeps the gate's enable. Its test
# enable comes from the scan enable net of its first register, so that the copies
# spread over the leaves of the scan_en tree and do not load the port's net.
proc split_registers {registers limit} {
  if {[llength $registers] <= $limit} {
    return [list $registers]
  }
  set xs {}
  set ys {}
  foreach register $registers {
    lappend xs [lindex $register 1]
    lappend ys [lindex $register 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $registers]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_registers [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_registers [lrange $sorted $half end] $limit]]
}

# Connect a gate's test enable to a leaf net of the scan_en tree
# The tree's nets are dont_touch, to keep them from repair, and are opened only for this.
proc connect_test_enable {gate net} {
  set pin [$gate findITerm SE]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $net setDoNotTouch 0
  $pin connect $net
  $net setDoNotTouch 1
}

set gate_copy_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set register_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [regexp {^(u_fabric_occ|u_buffer_occ|u_ring_clock_mux)\.} [$inst getName]]} {
    continue
  }
  set registers {}
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    set master [[$sink getInst] getMaster]
    if {[$sink isInputSignal] && ![$master isBlock] && [$master isSequential]} {
      lassign [$sink getAvgXY] found x y
      lappend registers [list $sink [expr {int($x)}] [expr {int($y)}]]
    }
  }
  if {[llength $registers]} {
    lappend register_gates [list $inst $registers]
  }
}

set gate_copies 0
foreach item $register_gates {
  lassign $item gate registers
  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set gated_net [[$gate findITerm GCLK] getNet]
  set parts [split_registers $registers 28]
  set index 0
  foreach part $parts {
    set test_net [[[[lindex $part 0 0] getInst] findITerm SE] getNet]
    if {$index == 0} {
      set copy $gate
      $copy swapMaster $gate_copy_master
      connect_test_enable $copy $test_net
      set net $gated_net
    } else {
      set copy [odb::dbInst_create $block $gate_copy_master [$gate getName]_$index]
      set net [odb::dbNet_create $block [$gated_net getName]_$index]
      $net setSigType CLOCK
      [$copy findITerm CLK] connect $clock_net
      [$copy findITerm ENA] connect $enable_net
      connect_test_enable $copy $test_net
      [$copy findITerm GCLK] connect $net
      incr gate_copies
    }
    set x 0
    set y 0
    foreach register $part {
      lassign $register sink register_x register_y
      if {$index > 0} {
        $sink disconnect
        $sink connect $net
      }
      incr x $register_x
      incr y $register_y
    }
    $copy setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
    $copy setPlacementStatus PLACED
    incr index
  }
  puts "cts: [$gate getName] clocks [llength $registers] registers through [llength $parts] copies"
}
puts "cts: $gate_copies gate copies added to [llength $register_gates] register gates"
global_connect
detailed_placement

# Take the memory clock gates off the trees
# The tree builder would give the macros a tree of their own, clocked well ahead of
# the registers. Each macro clock pin has a clock gate of its own in the RTL, which
# is hung after the tree on a leaf of its own domain. The domain's registers are
# noted here to find those leaves.
set memory_gates {}
set domain_registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set gate ""
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    set domain [[$gate_clock getNet] getName]
    if {![dict exists $domain_registers $domain]} {
      set registers {}
      foreach sink [[$gate_clock getNet] getITerms] {
        set register [$sink getInst]
        set master [$register getMaster]
        if {[$sink isOutputSignal] || [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
          continue
        }
        lappend registers [list [$register getName] [[$sink getMTerm] getName]]
      }
      dict set domain_registers $domain $registers
    }
    lappend memory_gates [list $gate $iterm $domain]
    $gate_clock disconnect
  }
}

# Build the trees through the register gates
# The tree's own nets lie on M5 to M7 under a double-spacing rule; the nets at the
# registers route on the signal layers. Clock wires are estimated as M5, not by the
# platform's average, which is nearly three times as resistive. No gate is copied
# by the tree builder, so that each domain keeps one clock mux.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 50 -apply_ndr full -no_gate_clones

# Hold the spare flops now that the tree clocks them
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flops held"

# Build the tree's buffers in SLVT
# The LVT tree gave fabric_clk 342.6 and 357.9 ps of insertion on the layouts closed at
# grade 1100 (runs H4 and H5), against 350 ps. The SLVT twins have the same footprint,
# so no cell moves, and repair is barred from SLVT elsewhere.
set slvt_buffers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] || ![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL slvt_name]} {
    continue
  }
  set slvt [[ord::get_db] findMaster $slvt_name]
  if {$slvt eq "NULL"} {
    error "cts: no LEF master $slvt_name for [$inst getName]"
  }
  $inst swapMaster $slvt
  incr slvt_buffers
}
puts "cts: $slvt_buffers clock buffers swapped to SLVT"

# Find each domain's leaf buffers once
# Only buffers count: a register on a net that a controller's gate drives directly
# has no leaf buffer, and that gate's input is not a tree net.
set domain_leaves [dict create]
dict for {domain registers} $domain_registers {
  set leaves {}
  foreach register $registers {
    lassign $register name pin
    foreach driver [[[[$block findInst $name] findITerm $pin] getNet] getITerms] {
      set leaf [$driver getInst]
      if {[$driver isOutputSignal] && [string match BUF* [[$leaf getMaster] getName]] && $leaf ni $leaves} {
        lappend leaves $leaf
      }
    }
  }
  if {![llength $leaves]} {
    error "cts: no leaf buffer in the tree of $domain"
  }
  dict set domain_leaves $domain $leaves
}

# Scan enable net of the scan flop nearest to a point
proc nearest_scan_enable {x y} {
  set nearest ""
  set nearest_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
    }
  }
  return [[$nearest findITerm SE] getNet]
}

# Hang each memory clock gate beside the nearest leaf buffer
# A pin hung on a leaf adds its wire to that leaf: the buffer domain has few leaves
# near the banks, and a pin 46 um from its leaf slowed the edge at all that leaf's
# registers to 87 ps at TT, over the 60 ps that sign-off allows. The gate takes the
# same input as the leaf buffer nearest to the pin, so that the pin is clocked at
# the leaves' level, and it stands at the pin. The gate of the RTL would drive the
# macro's 25 fF clock pin in about 200 ps, so it is sized up. Its test enable comes
# from the nearest scan flop's leaf of the scan_en tree.
set memory_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach item $memory_gates {
  lassign $item gate iterm domain
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e30
  foreach leaf [dict get $domain_leaves $domain] {
    set box [$leaf getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
  connect_test_enable $gate [nearest_scan_enable $pin_x $pin_y]
  $gate swapMaster $memory_gate_master
  $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $gate setPlacementStatus PLACED
  puts [format "cts: %s/%s gated by %s, fed beside %s from %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$gate getName] [$nearest getName] [expr {$nearest_distance / 1000.0}]]
}
global_connect
detailed_placement

# Time the built tree, with port budgets from the mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
add_test_modes {ss ff}
estimate_parasitics -placement
report_clock_latency > $reports_dir/cts_latency.txt
report_clock_skew > $reports_dir/cts_skew.txt

# Repair setup, then hold in every mode at both corners
repair_timing -setup
report_clock_slacks $reports_dir/cts_setup_repaired.txt "setup repair, both corners"
# Keep 5 ps of hold in hand for what detailed routing and extraction take away.
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Report each mode, and the flow's setup after hold repair
estimate_parasitics -placement
report_clock_slacks $reports_dir/cts_setup.txt "the clock tree, both corners"
report_clock_slacks $reports_dir/cts_hold.txt "the clock tree, both corners" min
foreach mode $test_modes {
  report_clock_slacks $reports_dir/cts_setup_$mode.txt "the clock tree, both corners" max $mode
  report_clock_slacks $reports_dir/cts_hold_$mode.txt "the clock tree, both corners" min $mode
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports_dir/cts_hold_paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports_dir/cts_paths.txt
report_cell_counts $reports_dir/cells_cts.txt "the clock tree"

save_stage 7_cts
