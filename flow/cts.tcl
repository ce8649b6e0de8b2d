# Clock tree and post-tree repair

source [file join [file dirname [info script]] common.tcl]
load_stage 6_place.odb {ss ff}

set block [ord::get_db_block]

# Clock net that a controller's output drives
proc controller_net {controller} {
  foreach name [list $controller.u_clock_mux.u_or $controller.u_or] {
    set or_gate [[ord::get_db_block] findInst $name]
    if {$or_gate ne "NULL"} {
      return [[$or_gate findITerm Y] getNet]
    }
  }
  error "cts: no clock mux output in $controller"
}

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

# Take the memory clock pins off the trees
# The tree builder would give the macros a tree of their own, clocked well ahead of
# the registers. Each pin is hung after the tree on a leaf of its own domain, and the
# domain's registers are noted here to find those leaves.
set macro_clocks {}
set domain_registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set domain [[$iterm getNet] getName]
    if {![dict exists $domain_registers $domain]} {
      set registers {}
      foreach sink [[$iterm getNet] getITerms] {
        set register [$sink getInst]
        if {[$sink isOutputSignal] || [[$register getMaster] isBlock] || ![[$register getMaster] isSequential]} {
          continue
        }
        lappend registers [list [$register getName] [[$sink getMTerm] getName]]
      }
      dict set domain_registers $domain $registers
    }
    lappend macro_clocks [list $iterm $domain]
    $iterm disconnect
  }
}

# Build the trees
# The tree's own nets lie on M5 to M7 under a double-spacing rule; the nets at the
# registers route on the signal layers. The controllers' gates are not copied, so that
# each domain keeps one clock mux. Clock wires are estimated as M5, not by the
# platform's average, which is nearly three times as resistive.
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 50 -apply_ndr full -no_gate_clones

# Give each memory clock pin a buffer of its own, beside the nearest leaf buffer
# A pin hung on a leaf adds its wire to that leaf: the buffer domain has few leaves
# near the banks, and a pin 46 um from its leaf slowed the edge at all that leaf's
# registers to 87 ps at TT, over the 60 ps that sign-off allows. The new buffer takes
# the same input as the leaf buffer nearest to the pin, so that the pin is clocked
# at the leaves' level, and it stands at the pin.
set pin_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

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

foreach item $macro_clocks {
  lassign $item iterm domain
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
  set trunk [[$nearest findITerm A] getNet]
  set suffix [string map {. _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $pin_buffer clkbuf_$suffix]
  set net [odb::dbNet_create $block clknet_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on clkbuf_%s, fed beside %s from %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $suffix [$nearest getName] [expr {$nearest_distance / 1000.0}]]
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
