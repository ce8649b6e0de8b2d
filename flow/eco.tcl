# ECO on a routed database

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set start_dir $::env(ECO_START_DIR)
set change_script $::env(ECO_CHANGE)
set keep_fill [expr {[info exists ::env(ECO_KEEP_FILL)] && $::env(ECO_KEEP_FILL)}]
if {![file exists $change_script]} {
  error "eco: the change script $change_script is missing"
}

# Open the routed start with its timing
read_libraries {ss ff}
read_db $start_dir/10_final.odb
set_mode flow
read_sdc $sdc_file
source $platform_dir/setRC.tcl
flow_barred_cells
add_test_modes {ss ff}

set db [ord::get_db]
set block [ord::get_db_block]
set start_nets [$block getNets]

# Take the filler cells out, and note where each stood
# A metal-only change keeps them, with every other cell of the base layers.
set fillers {}
if {!$keep_fill} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
      odb::dbInst_destroy $inst
    }
  }
  puts "eco: [llength $fillers] filler cells taken out"
}

# Note the start's cells
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# Route the changes incrementally over the start's routes
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_wire_rc -clock -layer M5
global_route -start_incremental

# Legalize the new cells alone
# Start cells are locked meanwhile, and return to their own status after.
proc place_new_cells {} {
  global block start_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Make the change
# The change script adds and connects cells, or rewires spares, and lists the start
# nets that gained or lost a pin in changed_nets and its new cells in new_insts.
set changed_nets {}
set new_insts {}
source $change_script
if {[llength $new_insts]} {
  place_new_cells
}
set changed_nets [lsort -unique $changed_nets]
puts "eco: [llength $new_insts] new cells, [llength $changed_nets] start nets gained or lost a pin"

# Write the change list, and the nets that a metal-only change routes
# A change script that keeps the base's other wires names the nets to route and the
# layers that they may use.
if {[info exists change_rows]} {
  set out [open $results_dir/eco_changes.csv w]
  puts $out "# Change list of the ECO, written by flow/eco.tcl from [file tail $change_script]"
  puts $out "kind,object,detail"
  foreach row $change_rows {
    puts $out [join [lmap field $row {expr {[string match *,* $field] ? "\"$field\"" : $field}}] ,]
  }
  close $out
}
if {[info exists eco_route_nets]} {
  set out [open $results_dir/eco_route.txt w]
  puts $out "layers $eco_route_bottom $eco_route_top"
  foreach name $eco_route_nets {
    puts $out "net $name"
  }
  close $out
}

# Route them again from scratch, with the new nets
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt

# Hold the start's cells and nets
# Repair can then only size new cells and buffer new nets.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net $start_nets {
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Repair the new nets on the global routes, in every mode at both corners
# A metal-only change can add no cell, so it is not repaired.
estimate_parasitics -global_routing
report_clock_slacks $reports_dir/eco_setup_placed.txt "ECO placement, both corners"
report_clock_slacks $reports_dir/eco_hold_placed.txt "ECO placement, both corners" min
if {!$keep_fill} {
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin 5
  place_new_cells
  global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion_repair.rpt
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

estimate_parasitics -global_routing
report_clock_slacks $reports_dir/eco_setup.txt "ECO global route, both corners"
report_clock_slacks $reports_dir/eco_hold.txt "ECO global route, both corners" min
foreach mode $test_modes {
  report_clock_slacks $reports_dir/eco_setup_$mode.txt "ECO global route, both corners" max $mode
  report_clock_slacks $reports_dir/eco_hold_$mode.txt "ECO global route, both corners" min $mode
}

# Put the filler cells back where no new cell stands
# Each keeps its name, and filler placement then fills the sites left between.
if {!$keep_fill} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set restored 0
  set removed {}
  foreach filler $fillers {
    lassign $filler name master x y orient status
    set width [[$db findMaster $master] getWidth]
    set clear 1
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus $status
      incr restored
    } else {
      lappend removed $name
    }
  }
  puts "eco: [llength $removed] filler cells stay out under the new cells, $restored put back"
  filler_placement -prefix ECO_FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
}
global_connect
check_placement -verbose
report_cell_counts $reports_dir/cells_eco.txt "ECO placement"

save_stage 11_eco_place
