# Setup: read the synthesized netlist

source [file join [file dirname [info script]] common.tcl]

# Read the kit and the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries {ss}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $sdc_file

# Count the cells as synthesized
report_cell_counts $reports_dir/cells_synth.txt synthesis

save_stage 1_setup 0
