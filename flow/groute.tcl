# Global route and repair on routed estimates

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 7_cts.odb {ss ff}
add_test_modes {ss ff}

# Route on M2 to M7, the tree's own nets on M5 to M7
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_wire_rc -clock -layer M5
global_route -congestion_report_file $reports_dir/congestion.rpt -verbose

# Repair setup, then hold in every mode, on the global routes, and route the changes
# again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
report_clock_slacks $reports_dir/groute_setup_repaired.txt "setup repair, both corners"
# Keep 5 ps of hold in hand for what detailed routing and extraction take away.
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair.rpt

# Repair setup once more on the new routes
# Hold buffers, and the detours that the incremental route takes around them, can undo
# the first setup repair, and no later stage repairs setup.
estimate_parasitics -global_routing
report_clock_slacks $reports_dir/groute_setup_held.txt "after hold repair, both corners"
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/congestion_final.rpt

estimate_parasitics -global_routing
report_clock_slacks $reports_dir/groute_setup.txt "global route, both corners"
report_clock_slacks $reports_dir/groute_hold.txt "global route, both corners" min
foreach mode $test_modes {
  report_clock_slacks $reports_dir/groute_setup_$mode.txt "global route, both corners" max $mode
  report_clock_slacks $reports_dir/groute_hold_$mode.txt "global route, both corners" min $mode
}
report_clock_latency > $reports_dir/groute_latency.txt
report_clock_skew > $reports_dir/groute_skew.txt
report_cell_counts $reports_dir/cells_groute.txt "global route"

save_stage 8_groute
