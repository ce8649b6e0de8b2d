# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_grid.odb

# Keep each lane's input registers beside its pins
# The lane ports carry a 400 ps input budget, and the placer is free to take a lane's
# input registers across the keep-out to the other lanes' side. Each lane's registers
# go into a region 10 um deep along the stretch of the west edge that holds its pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
foreach lane {0 1 2 3} {
  set pin_ys {}
  foreach bterm [$block getBTerms] {
    if {[string match "lane${lane}_*" [$bterm getName]]} {
      foreach pin [$bterm getBPins] {
        lappend pin_ys [[$pin getBBox] yMin] [[$pin getBBox] yMax]
      }
    }
  }
  set region [odb::dbRegion_create $block lane${lane}_inputs]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $core_left [tcl::mathfunc::min {*}$pin_ys] [expr {$core_left + 10 * $dbu}] [tcl::mathfunc::max {*}$pin_ys]
  set group [odb::dbGroup_create $region lane${lane}_inputs]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_skid${lane}.input_*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "global: lane $lane input registers, $members cells, y [expr {[tcl::mathfunc::min {*}$pin_ys] / double($dbu)}] to [expr {[tcl::mathfunc::max {*}$pin_ys] / double($dbu)}] um"
}

# Place roughly, for the scan stitch
global_placement -density 0.6 -skip_io

# Stitch the scan chains by location
set scan_stitch $::env(SCAN_STITCH_TCL)
if {![file exists $scan_stitch]} {
  error "global: the scan stitch script $scan_stitch is missing"
}
source $scan_stitch

# Give each tied input its own tie cell
repair_tie_fanout -separation 1.0

# Place for timing and routes, chains included
global_placement -density 0.6 -timing_driven -routability_driven

save_stage 4_global
