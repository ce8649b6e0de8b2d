# Achinsk-OQ timing constraints

# Each mode file sets sdc_mode and sources this one. The flow mode is the functional
# mode with test_mode and scan_en left free: OpenSTA passes no rising edge through a
# clock gate whose enable is held at 1, so case analysis on them would leave the fast
# domains untimed during placement, and shift paths would get no hold repair.
if {![info exists sdc_mode] || $sdc_mode ni {func shift capture flow}} {
  error "achinsk_oq.sdc: set sdc_mode to func, shift, capture or flow first"
}
set functional [expr {$sdc_mode in {func flow}}]

# Speed grade
# The buffer_clk period in ps is the one figure that differs between the speed grades:
# 1000 for grade 1000, the default, and 909 for grade 1100. It comes from the variable
# BUFFER_PERIOD_PS, as a Tcl variable or from the environment.
if {[info exists BUFFER_PERIOD_PS]} {
  set buffer_period $BUFFER_PERIOD_PS
} elseif {[info exists ::env(BUFFER_PERIOD_PS)]} {
  set buffer_period $::env(BUFFER_PERIOD_PS)
} else {
  set buffer_period 1000
}
if {![string is double -strict $buffer_period] || $buffer_period <= 0} {
  error "achinsk_oq.sdc: BUFFER_PERIOD_PS must be a period in ps, not '$buffer_period'"
}

# Functional clocks
create_clock -name fabric_clk -period 800 [get_ports fabric_clk]
create_clock -name buffer_clk -period $buffer_period [get_ports buffer_clk]
set_clock_uncertainty -setup 25 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks buffer_clk]
set_clock_uncertainty -hold 8 [get_clocks buffer_clk]

if {$functional} {
  create_clock -name ring_clk -period 4000 [get_ports ring_clk]
  set_clock_uncertainty -setup 120 [get_clocks ring_clk]
  set_clock_uncertainty -hold 8 [get_clocks ring_clk]
  set ring_clock ring_clk
}

# Test clock
if {!$functional} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 120 [get_clocks scan_clk]
  set_clock_uncertainty -hold 8 [get_clocks scan_clk]
  set ring_clock scan_clk
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode selects
switch $sdc_mode {
  func {
    # Functional operation holds both test inputs low: each controller's scan gate stays
    # shut and its PLL gate open, and the ring clock mux selects ring_clk.
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # The tester alone drives scan_clk, which rests low in functional operation.
    set_case_analysis 0 [get_ports scan_clk]
  }
  shift {
    # Shift holds both test inputs high: the scan gates pass scan_clk to every domain,
    # and the flops take their scan inputs.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    # The pulse counters keep the PLL gates shut while scan_en is high, so the fast
    # clocks reach only the counters themselves in this mode.
    set_case_analysis 0 [get_pins {u_fabric_occ.u_clock_mux.u_gate0.u_icg/ENA u_buffer_occ.u_clock_mux.u_gate0.u_icg/ENA}]
    # The ring clock mux selects scan_clk in test modes and shuts the gate of ring_clk,
    # which then reaches nothing.
    set_case_analysis 0 [get_ports ring_clk]
  }
  capture {
    # Capture holds test_mode high and scan_en low: the scan gates shut, the pulse
    # counters open the PLL gates for two cycles, and the ring domain runs on scan_clk.
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    # The ring clock mux selects scan_clk in test modes and shuts the gate of ring_clk,
    # which then reaches nothing.
    set_case_analysis 0 [get_ports ring_clk]
  }
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The memory macros have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]

# Port drivers and loads
if {![info exists ::sdc_ideal_drivers] || !$::sdc_ideal_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Interfaces
set lane_inputs [get_ports {lane?_valid lane?_data* lane?_hdr*}]
set lane_outputs [get_ports lane?_credit]
set descriptor_outputs [get_ports {dq_valid dq_ptr* dq_hdr*}]

# Port budgets
# The ports count from the mean arrival of their domain's clock at the registers. In
# capture they keep their functional budgets, with the ring domain on scan_clk.
source /opt/signoff/sdc.tcl
if {$sdc_mode ne "shift"} {
  # Fabric lanes
  # Each side takes its reference register from its own parasitics. At FF the flow's
  # stood 6.4 ps later than sign-off's, and a lane input that the flow held at +7.3 ps
  # missed hold by 0.6 ps in sign-off (run L1). Layout therefore repairs the lanes
  # against a minimum input delay 8 ps early, so that hold repair leaves that much in
  # hand. The modes that sign-off reads keep the budget of 0.
  set lane_min_delay [expr {$sdc_mode eq "flow" ? -8 : 0}]
  set fabric_arrival [at_mean_arrival fabric_clk]
  set_input_delay {*}$fabric_arrival -max 400 $lane_inputs
  set_input_delay {*}$fabric_arrival -min $lane_min_delay $lane_inputs
  set_output_delay {*}$fabric_arrival -max 360 $lane_outputs
  set_output_delay {*}$fabric_arrival -min 0 $lane_outputs

  # Packet memory
  set buffer_arrival [at_mean_arrival buffer_clk]
  set_input_delay {*}$buffer_arrival -max 450 [get_ports pm_slot_grant]
  set_input_delay {*}$buffer_arrival -min 0 [get_ports pm_slot_grant]
  set_output_delay {*}$buffer_arrival -max 350 [get_ports pm_wr_*]
  set_output_delay {*}$buffer_arrival -min 0 [get_ports pm_wr_*]

  # Descriptors
  set_input_delay {*}$buffer_arrival -max 450 [get_ports dq_ready]
  set_input_delay {*}$buffer_arrival -min 0 [get_ports dq_ready]
  set_output_delay {*}$buffer_arrival -max 450 $descriptor_outputs
  set_output_delay {*}$buffer_arrival -min 0 $descriptor_outputs

  # Releases
  set_input_delay {*}$buffer_arrival -max 450 [get_ports rel_*]
  set_input_delay {*}$buffer_arrival -min 0 [get_ports rel_*]

  # Register ring
  set ring_arrival [at_mean_arrival $ring_clock]
  set_input_delay {*}$ring_arrival -max 2000 [get_ports ring_in_*]
  set_input_delay {*}$ring_arrival -min 0 [get_ports ring_in_*]
  set_output_delay {*}$ring_arrival -max 2000 [get_ports ring_out_*]
  set_output_delay {*}$ring_arrival -min 0 [get_ports ring_out_*]
} else {
  # Functional ports in shift
  # The tester holds the functional inputs and ignores the outputs while the chains
  # shift. Time them as a tester would drive and strobe them, halfway through each
  # scan_clk cycle. All three domains run on scan_clk, but the ring domain's flops see
  # it about 250 ps before the others, so a budget near the edge would show hold
  # misses at ports whose values nothing uses in this mode.
  set scan_arrival [at_mean_arrival scan_clk]
  set tester_delay [expr {10000 / 2}]
  set_input_delay {*}$scan_arrival $tester_delay [concat $lane_inputs [get_ports {pm_slot_grant dq_ready rel_* ring_in_*}]]
  set_output_delay {*}$scan_arrival $tester_delay [concat $lane_outputs $descriptor_outputs [get_ports {pm_wr_* ring_out_*}]]
}

# Resets
# Each reset port is asynchronous: it clears its synchronizers directly, and in test
# modes it bypasses them into the domain. Bound it by the period of the fastest clock
# that it reaches. fabric_rst_n and buffer_rst_n both clear the front-buffer path in
# the fabric and buffer clocks.
set_max_delay -ignore_clock_latency 800 -from [get_ports {fabric_rst_n buffer_rst_n}]
set_false_path -hold -from [get_ports {fabric_rst_n buffer_rst_n}]
# ring_rst_n reaches the ring domain alone.
set_max_delay -ignore_clock_latency 4000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Scan chains
# The tester drives scan_in and strobes scan_out against scan_clk, which is ten times
# slower than any functional clock. Bound both by its period as asynchronous ports.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 10000 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Test inputs left free in the flow
if {$sdc_mode eq "flow"} {
  # test_mode is static and scan_en settles while scan_clk is low, half a scan period
  # ahead of any edge. Bound both by the fabric period, so that the flow builds a fast
  # tree for scan_en and times the controllers' gate enables.
  set_max_delay -ignore_clock_latency 800 -from [get_ports {test_mode scan_en}]
  set_false_path -hold -from [get_ports {test_mode scan_en}]
}

# Clock-domain crossings
source [file join [file dirname [info script]] crossings.sdc]
