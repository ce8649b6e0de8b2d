# Detailed route and fill

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage 8_groute.odb {ss ff}

# Route on M2 to M7, along the global routes
set_routing_layers -signal M2-M7 -clock M5-M7
detailed_route -output_drc $reports_dir/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64

# Antennas
check_antennas -report_file $reports_dir/antenna.rpt

# Fill the rows
# Decap cells are left out here, since they can break spacing to the routed wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

save_stage 9_route
