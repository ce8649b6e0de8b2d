# Power grid and taps

source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan.odb

# Taps
# Rows are cut 2 um around the macros, and each piece gets a tap every 25 um.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 2 -halo_width_y 2

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1, doubled on M2 for the via stack, straps on M5 and M6 at the kit's own
# pitch, and an M8 and M9 mesh that carries the supply pins. M7 straps join the two at
# the mesh's pitch: at twice that pitch sign-off read 3.12 % of drop on VSS at the
# front-buffer banks, against the 3 % limit, and at this pitch 1.49 %.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 5.4

# Via arrays above M6 take the cut pitches that meet the kit's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The macros' supply pins run on M4, under the core's M5 straps. The front-buffer
# banks, 8.4 um wide at 4 mW each, get M5 straps of their own.
define_pdn_grid -name banks -macro -cells fakeregfile_128x64 -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width 0.12 -pitch 2.16 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
define_pdn_grid -name macros -macro -default -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage 3_grid
