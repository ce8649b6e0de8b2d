# Detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage 5_repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

# Report placed timing at SS
estimate_parasitics -placement
report_clock_slacks $reports_dir/place_timing.txt "detailed placement, at SS"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports_dir/place_paths.txt
report_cell_counts $reports_dir/cells_place.txt placement

save_stage 6_place
