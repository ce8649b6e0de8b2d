# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_grid.odb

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
