# Synthesis of Achinsk-OQ

set top $::env(DESIGN_NAME)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set out_dir $::env(SYNTH_DIR)
puts "synthesis: $top into $out_dir"

# Read the slow corner, LVT then RVT, and the macros last
foreach vt {LVT RVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram7_2048x39.lib $lib_dir/fakeregfile_128x64.lib]

# Read the layout views for the wire estimate
read_lef [list \
  $platform_dir/lef/asap7_tech_1x_201209.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/fakeram7_2048x39.lef \
  $platform_dir/lef/fakeregfile_128x64.lef]

# Bar cells that the layout can't use
# Flops are held to DFFHQNx1 to x3, whose scan twins the scan swap puts in later.
# Clock gates, scan flops and latches come only from the RTL's own wrappers.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*]

# Keep every register of the RTL, in its own polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design and its constraints
set_thread_count $::env(NUM_CORES)
read_rtl -top $top {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Build and write
# The stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
puts "synthesis: wrote $out_dir/$top.v"
