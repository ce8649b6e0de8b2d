Runs
====

Each row is one run of the flow or of the sign-off command. Timing is in ps,
at SS for setup and at SS and FF for hold, from the flow's own analysis unless
the row says sign-off. Cells are standard cells without fill, taps included.
A run that decided something has a record of its own, named in the last
column.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, flow
     - Stage reached
     - Setup WNS fabric / buffer
     - Setup TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Cells, area
     - Record
   * - P1
     - 2f18384, before 38d6d5d
     - detailed placement
     - +97.0 / +71.5
     - 0
     - not timed
     - not routed
     - not routed
     - 48,160 cells; die 118.26 x 236.52 um
     - ``p1_first_placement``
   * - E1, E2
     - 2f18384, before 38d6d5d
     - early sign-off of the global placement
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - as P1
     - ``e1_early_test_modes``
   * - C1
     - 2f18384, before 38d6d5d
     - clock tree
     - +50.1 / +37.6 after the fix (-215.8 on buffer_clk before)
     - 0 after the fix
     - met after the fix (-57.3 before)
     - not routed
     - not routed
     - as P1
     - ``c1_clock_tree``
   * - R1
     - 2f18384, before 38d6d5d
     - detailed route
     - not recorded
     - not recorded
     - not recorded
     - none
     - 1,256, then 1,899
     - as P1
     - ``r1_regfile_pins``
   * - F1
     - 2f18384, before 38d6d5d
     - routed and extracted
     - +73.1 / +73.5
     - 0
     - -1.5 (one fabric endpoint)
     - none over real capacity
     - 0
     - 52,099 cells; die 117.18 x 234.36 um
     - (this table)
   * - F2
     - 2f18384, before 38d6d5d
     - routed and extracted
     - +57.3 / +59.6
     - 0
     - +3.8
     - none over real capacity
     - 0
     - as F1
     - (this table)
   * - I1, F3
     - 2f18384, 38d6d5d
     - routed, GDS and views
     - +82.3 / +81.2
     - 0
     - +4.9
     - none over real capacity
     - 0
     - 52,099 cells; IR 1.45% VDD, 1.84% VSS (flow estimate)
     - ``i1_power_grid``
   * - S1
     - layout of F3, sign-off
     - sign-off, logic, timing, layout and decks groups
     - +86.1 (worst of all modes and corners)
     - 0
     - -254.7 in shift (189 endpoints)
     - none
     - 0 (drc and routing passed)
     - 38,990 synthesized cells; die 27,462 um2
     - ``s1_first_signoff``
   * - D1
     - 2f18384 with SKID_DEPTH 3, 38d6d5d
     - detailed placement
     - not recorded
     - not recorded
     - not timed
     - not routed
     - not routed
     - 43,592 cells
     - ``d1_skid_depth``
   * - F4
     - de8ac30, 38d6d5d
     - routed, GDS and views
     - +61.2 / +24.3
     - 0
     - +0.2
     - none over real capacity
     - 0
     - 51,752 cells; die 117.18 x 234.36 um
     - (this table)
   * - F5
     - de8ac30, 79cf59c
     - routed, GDS and views, all three modes repaired
     - +80.2 / +31.8 (flow mode); +80.3 / +31.8 (capture)
     - 0
     - +4.2 (flow and capture), +8.5 (shift)
     - none over real capacity
     - 0
     - 51,892 cells; die 117.18 x 234.36 um; utilization 52.8% at the floorplan
     - ``f5_test_mode_repair``
   * - S2
     - 435965f, layout of F5, whole sign-off
     - SIGNOFF FAIL: gatesim, ir, clocks, record
     - +36.9 (worst of all modes and corners)
     - 0
     - +3.3
     - none
     - 0 (drc and routing passed)
     - 73.96 mW at the workload; IR 3.12% on VSS
     - ``s2_whole_signoff``
   * - I2
     - c6daabb (M7 straps at 10.8 um), power and ir checks
     - routed, GDS and views
     - +63.4 / +31.8 (flow mode)
     - 0
     - +4.4
     - none over real capacity
     - 0
     - 51,920 cells; 74.0 mW; IR 1.49%
     - ``i2_m7_straps``
   * - S3
     - c6daabb, whole sign-off
     - SIGNOFF FAIL: clocks (slew 82.0 ps at TT), record; 27 checks passed
     - +36.7 (worst of all modes and corners)
     - 0
     - +3.0
     - none
     - 0 (drc and routing passed)
     - 51,920 cells; IR within 3%; figures in ``signoff.csv``
     - ``s3_whole_signoff``
   * - F6
     - de8ac30, 135ad29 (largest buffer on memory-clock leaves)
     - routed, GDS and views; timing group of sign-off
     - +29.6 (sign-off, worst of all modes and corners)
     - 0
     - +6.0 (FF); +10.4 in shift
     - none over real capacity
     - 0
     - 51,650 cells; clock-pin slew 49.5 ps at TT; insertion 318.2 / 322.6 ps, skew 24.1 / 26.2 ps
     - ``f6_clock_leaves``
   * - O1
     - de8ac30, 449a85d (banks 1 um from the keep-out)
     - global route
     - -63.5 / +56.2 after the hold repair (+2.1 / +56.2 before it)
     - -404.4 on 12 endpoints
     - +6.9
     - 432 gcell edges over adjusted capacity, all with free tracks
     - not routed
     - die 116.10 x 232.20 um (26,958 um2); utilization 53.8% at the floorplan
     - ``o1_outline``
   * - O2
     - de8ac30, 5c61f1e (second setup repair at global route)
     - global route
     - -9.0 / +75.4
     - -12.3 on 2 endpoints
     - +6.9
     - 261 gcell edges over adjusted capacity
     - not routed
     - as O1
     - ``o1_outline``
   * - F7
     - de8ac30, 1df94e0 (lane input regions)
     - routed, GDS; own checks on the routed layout
     - +81.0 / +30.1 (all modes)
     - 0
     - +10.7 (flow and capture), +6.9 (capture, scan_clk)
     - 252 gcell edges over adjusted capacity at global route
     - 0
     - 54,087 cells; die 116.10 x 232.20 um; insertion 325.6 / 327.7 ps, skew 24.7 / 45.6 ps
     - ``o1_outline``
   * - V1
     - de8ac30, e90a53a (flow of F6)
     - views read back: SDC, LEF, GDS and Liberty at SS, TT and FF, all passed
     - not judged; the views' port figures within 2 ps of the routed block, hold up to 14.3 ps pessimistic
     - not judged
     - not judged
     - as F6
     - as F6
     - 51,650 cells; 1,805 pins on their edges and layers
     - ``v1_views_check``
   * - S4
     - 1df94e0, layout of F7, whole sign-off with ``--record``
     - SIGNOFF FAIL: record (its own pending row); open: clocks (slew 86.6 ps at TT on 23 pins); 27 checks passed
     - +36.2 (worst of all modes and corners)
     - 0
     - +7.2 (capture, FF)
     - none
     - 0 (drc and routing passed)
     - 74.35 mW; IR 1.92% on VSS; die 26,958 um2; all 18 figures recorded in ``signoff.csv``
     - ``s4_recording_run``
   * - F8
     - de8ac30, ec595bb (a buffer for each memory clock pin)
     - routed, GDS; clock slew and own clock measurement
     - +99.3 / +32.2 (all modes)
     - 0
     - +10.9 (flow), +7.8 (capture, scan_clk)
     - as F7
     - 0
     - 53,687 cells; register clock-pin slew 31.8 ps at TT; insertion 335.8 / 327.0 ps, skew 34.7 / 44.1 ps
     - ``f8_memory_clock_buffers``
   * - S5
     - 32ba3d5, ``make signoff`` from a clean checkout (layout F8)
     - SIGNOFF PASS, 29 checks passed; all 9 own checks passed
     - +37.7 (worst of all modes and corners)
     - 0
     - +7.5 (capture, FF)
     - none
     - 0 (drc and routing passed)
     - 74.38 mW; IR 1.92%; clock-pin slew 31.1 ps at TT; die 26,958 um2
     - ``s5_signoff``
   * - S6
     - 32ba3d5, ``signoff run --release`` after S5 in the same clean checkout
     - SIGNOFF PASS with the release bars, 29 checks passed: release 1.0
     - +37.7 (worst of all modes and corners)
     - 0
     - +7.5 (capture, FF)
     - none
     - 0 (drc and routing passed)
     - as S5
     - ``s6_release``
   * - P2
     - 32ba3d5, layout F8 (release 1.0); ``signoff/achinsk_oq_steady.toml`` of 4e3cc66
     - sign-off power check alone over the workload's steady window, 694.0 to 4,799.1 ns; SIGNOFF PARTIAL, power passed
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 76.11 mW over the steady window (74.38 mW over the whole run in S5); split by class and unit in the record
     - ``p2_power_split``
   * - V3
     - 32ba3d5, release 1.0 views (layout F8)
     - views read back, all passed; the Liberty hold at ``ring_in_addr[14]`` and ``[15]`` traced to gate inputs that switch together
     - not judged; the views ask up to 14.8 ps more hold than the routed block at SS, views unchanged
     - not judged
     - not judged
     - as F8
     - as F8
     - as S5
     - ``v3_liberty_hold``
   * - G1
     - 962084f, clock tree through the uncopied gates (not committed)
     - clock tree, stopped in the repair after it
     - -614 before repair
     - not recorded
     - not recorded
     - not routed
     - not routed
     - fabric latency 420.0 to 442.2 ps at the tree
     - ``g1_clock_gating``
   * - G2
     - 962084f, gate copies, memory gates of the RTL (not committed)
     - clock tree
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - insertion 465.5 / 482.8 ps (fabric / buffer, placement parasitics)
     - ``g1_clock_gating``
   * - G3
     - 962084f, memory gates sized up (not committed)
     - GDS; sign-off rtl, equiv, electrical, slack, power run alone: rtl and electrical failed
     - +46.5 (sign-off, worst of all modes and corners)
     - 0
     - +6.0 (sign-off)
     - 291 gcell edges, all with free tracks
     - 0
     - 54,843 cells; 57.07 mW; insertion 332.7 / 324.0 ps
     - ``g1_clock_gating``
   * - G4
     - c17ce40, ddb2cad
     - GDS; sign-off rtl, equiv, electrical, slack, power passed alone; own checks passed
     - +87.9 / +45.8 (sign-off)
     - 0
     - +3.4 (capture, FF, sign-off)
     - 338 gcell edges, all with free tracks
     - 0
     - 54,393 cells; insertion 327.5 / 307.2 ps, skew 22.7 / 28.5 ps
     - ``g1_clock_gating``
   * - P3
     - c17ce40, ddb2cad, layout G4; ``signoff/achinsk_oq_steady.toml``
     - sign-off power check alone over the steady window; SIGNOFF PARTIAL, power passed
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 65.80 mW over the steady window (76.11 mW in release 1.0, P2)
     - ``s7_recording_run``
   * - S7
     - 08f35aa, layout G4; ``signoff run --record``
     - SIGNOFF PASS, 28 checks passed; ``runs/signoff.csv`` renewed
     - +45.8 (worst of all modes and corners)
     - 0
     - +3.4 (capture, FF)
     - as G4
     - 0 (drc and routing passed)
     - 57.06 mW; IR 1.53%; clock-pin slew 32.6 ps at TT; die 26,958 um2
     - ``s7_recording_run``
   * - V4
     - 03cb626, layout G4, views with each gate input timed alone
     - views read back beside S8, all passed
     - Liberty setup and hold within 0.2 ps, clock-to-output within 0.5 ps of the routed block at every port and corner (up to 14.8 ps of extra hold in V3)
     - not judged
     - not judged
     - as G4
     - as G4
     - as S7
     - ``v3_liberty_hold``
   * - S8
     - 03cb626, ``make signoff`` from a clean checkout into an empty build folder
     - SIGNOFF PASS, 29 checks passed, all 10 own checks passed (views read back: V4)
     - +45.8 (worst of all modes and corners)
     - 0
     - +3.4 (capture, FF)
     - as G4 (the same DEF)
     - 0 (drc and routing passed)
     - 54,393 cells; 57.06 mW; IR 1.53%; insertion 327.5 / 307.2 ps; skew 22.7 / 28.5 ps
     - ``s8_signoff``
   * - S9
     - 03cb626, ``signoff run --release`` beside S8 in the same clean checkout
     - SIGNOFF PASS with the release bars, 29 checks passed: release 1.1
     - +45.8 (worst of all modes and corners)
     - 0
     - +3.4 (capture, FF)
     - none
     - 0 (drc and routing passed)
     - as S8
     - ``s9_release``
   * - Q1
     - 9a5a2d7 (``rtl/`` of 03cb626) against 32ba3d5; ``make equiv-releases``
     - RTL equivalence in functional mode: tops with skids boxed and the skid alone proved equal, the single job of the whole top undecided, the skid case found different
     - not judged
     - not judged
     - not judged
     - not judged
     - not judged
     - 5,419 / 5,419 and 1,375 / 1,380 storage elements; 8 s and 100 s
     - ``q1_release_equivalence``
   * - W1
     - dc52160, ECO on the routed 1.1 database (``make eco-views``)
     - routed and extracted; the floorplan and scan check failed on a scan-enable leaf of 38 flops
     - +81.2 / +27.2
     - 0
     - +7.9
     - 0
     - 0
     - 70 cells of logic added
     - ``w1_free_min_eco``
   * - W2
     - count taps, then a scan-enable buffer of the new registers
     - stopped in routing: read ORs among the new cells, reset port paths -21.2 at global route in the flow mode
     - +77.5 / +35.3 (global route)
     - -35.2 (flow mode, port bound)
     - +9.5
     - not routed
     - not routed
     - 83 cells of logic added
     - ``w1_free_min_eco``
   * - W3
     - read ORs held beside their registers
     - routed and extracted; sign-off could not read the netlist (a gate and a net of one name)
     - +81.2 / +35.5
     - 0
     - +7.9
     - 0
     - 0
     - 154 cells added
     - ``w1_free_min_eco``
   * - W4
     - b6d2375, gates named apart from nets
     - the layout of W3; own checks passed; sign-off frozen failed only on the fill exception, taken out in 90797dd
     - +81.2 / +35.5
     - 0
     - +7.9
     - 0
     - 0
     - 154 cells added, none moved or resized; 58 start nets rerouted
     - ``w1_free_min_eco``
   * - S10
     - e2036b4, layout W4; ``signoff run signoff/achinsk_oq_eco.toml --record``
     - SIGNOFF PASS, 29 checks passed, frozen judged against the routed 1.1 database; renewed ``runs/signoff.csv``
     - +47.9 (worst of all modes and corners)
     - 0
     - +3.4 (capture, FF)
     - none
     - 0 (drc and routing passed)
     - 54,495 cells; 102 added, none moved or resized, 160 nets rerouted; 56.80 mW; IR 1.52%
     - ``s10_recording_run``
   * - S11
     - e0a35f1, ``make signoff`` from a clean checkout into an empty build folder
     - SIGNOFF PASS, 29 checks passed, frozen judged, and all 10 own checks passed: release 1.2
     - +47.9 (worst of all modes and corners)
     - 0
     - +3.4 (capture, FF)
     - none
     - 0 (drc and routing passed)
     - as W4 (the same DEF); 56.80 mW; insertion 327.5 / 307.4 ps; skew 22.7 / 28.4 ps
     - ``s11_signoff``
   * - S12
     - e0a35f1, ``signoff run signoff/achinsk_oq_eco.toml --release`` beside S11, on the build of W4
     - SIGNOFF PASS with the release bars, 30 checks passed, frozen judged: release 1.2
     - +47.9 (worst of all modes and corners)
     - 0
     - +3.4 (capture, FF)
     - none
     - 0 (drc and routing passed)
     - as S11
     - ``s12_release``
   * - B1
     - 4f106f6, ``signoff run --only lock,design,bench,coverage,mutants``
     - bench 18 of 18, coverage 100% / 100%, mutants 28 of 30 and 19 of 20
     - not timed
     - not timed
     - not timed
     - none
     - none
     - survivors 20, 29, 103
     - ``l1_spare_islands``
   * - N1
     - 4f106f6 (2.0 RTL), flow of 01a189d, four threads, no spare stage
     - GDS; sign-off slack alone
     - +58.7 / +45.2; sign-off +51.0
     - 0
     - +4.3; sign-off +4.4
     - 292 gcell edges, all with free tracks
     - 0
     - 53,163 cells, 7,786 um2
     - ``l1_spare_islands``
   * - L1
     - 94ccc5d, 15 spare islands
     - GDS
     - +60.1 / +30.3
     - 0
     - +6.9
     - 275 gcell edges, all with free tracks
     - 0
     - 53,912 cells (1,020 spares), 7,890 um2 (112 um2 spares)
     - ``l1_spare_islands``
   * - S13
     - 9e0d88d, ``make signoff`` on L1
     - own checks passed (12); sign-off slack failed, stopped after ir
     - not read
     - 0
     - -0.6 (func and capture, FF, lane2_data[131])
     - none
     - 0 (drc and routing passed)
     - 56.70 mW; insertion 327.5 / 320.3 ps, skew 37.2 / 19.1 ps; coverage 48.5 / 55.5 / 28.7 um
     - ``l1_spare_islands``
   * - L2
     - 8840cea, lane inputs repaired against -8 ps in the flow's mode
     - GDS; sign-off slack and clocks alone
     - +78.6 / +35.9; sign-off +41.1
     - 0
     - +8.0; sign-off +6.6 (func and capture, FF)
     - 355 gcell edges, all with free tracks
     - 0
     - 54,741 cells (1,020 spares)
     - ``l1_spare_islands``
   * - S14
     - ac51922, ``make signoff SIGNOFF_ARGS=--record`` on the release build (the DEF of L2)
     - SIGNOFF PASS, 28 checks passed, and all 12 own checks; renewed ``runs/signoff.csv``
     - +88.2 / +41.1 (sign-off, worst of all modes)
     - 0
     - +6.6 (func and capture, FF)
     - none
     - 0 (drc and routing passed)
     - 54,741 cells (1,020 spares); 56.76 mW; insertion 331.3 / 318.5 ps, skew 38.4 / 18.8 ps
     - ``s14_recording_run``
   * - P4
     - ac51922, ``make power-steady`` on the build of S14
     - sign-off power over the steady window
     - not timed
     - 0
     - not timed
     - none
     - not judged
     - 65.80 mW over 694 to 4,799 ns, of which 0.092 mW in the spare flops
     - ``s14_recording_run``
   * - S15
     - a682117, clean checkout, ``make signoff``
     - SIGNOFF PASS, 30 checks passed (lock, rebuilt, record among them), and all 12 own checks: release 2.0
     - +88.2 / +41.1 (sign-off, worst of all modes)
     - 0
     - +6.6 (func and capture, FF)
     - none
     - 0 (drc and routing passed)
     - as S14 (the same DEF)
     - ``s15_signoff``
   * - S16
     - a682117, ``signoff run signoff/achinsk_oq.toml --release`` beside S15, on the build of S14
     - SIGNOFF PASS with the release bars, 30 checks passed: release 2.0
     - +88.2 / +41.1 (sign-off, worst of all modes)
     - 0
     - +6.6 (func and capture, FF)
     - none
     - 0 (drc and routing passed)
     - as S14
     - ``s15_signoff``
   * - X0
     - d4ae2c7 before commit, change script on a copy of the 2.0 layout, 4 threads
     - STATUS change routed, spliced and extracted (trial)
     - +78.6 / +35.7 (flow, func constraints)
     - 0
     - +8.0
     - none
     - scratch routing: 0 on M1 to M4
     - 14 spares used, 0 cells added; 33 nets routed, 371 um
     - ``x1_status_eco``
   * - X1
     - 0f7a96f, ``make eco THREADS=8`` on the base rebuilt at d4ae2c7
     - STATUS change routed, spliced and extracted; base DEF equal to 2.0's
     - +78.6 / +35.7 (flow, func constraints)
     - 0
     - +8.0
     - none
     - scratch routing: 0 on M1 to M4
     - 14 spares used, 0 cells added; 33 nets routed, 371 um
     - ``x1_status_eco``
   * - S17
     - 0f7a96f, ``signoff run signoff/achinsk_oq_eco.toml`` on the layout of X1
     - SIGNOFF FAIL, 29 passed (frozen 18 of 18); failed: rebuilt (inventory copy not yet made), record (no row yet)
     - +88.2 / +40.8 (sign-off, worst of all modes)
     - 0
     - +6.6
     - none
     - 0 (drc and routing passed)
     - cells as 2.0; frozen: 0 added, removed, moved or resized
     - ``x1_status_eco``
   * - B2
     - 090449a, ``signoff run signoff/achinsk_oq_eco.toml --only lock,design,bench,coverage,mutants`` on the patched sources, three draws
     - bench 18 of 18, coverage 100% / 100%, mutants 28 of 30 and 19 of 20 (default draw); ``make eco-bench-case`` failed as expected on the 2.0 RTL
     - not timed
     - not timed
     - not timed
     - none
     - none
     - survivors 20, 29, 103; none of the default draw in the new logic
     - ``b2_status_bench``
   * - S18
     - 40a714f, ``make signoff SIGNOFF_ARGS=--record`` in the working build
     - SIGNOFF FAIL, 29 passed (frozen 18 of 18, goals 9 of 9), all 12 own checks passed; failed: exceptions, on the reasons of two lines read from constraints edited during the run
     - +88.2 / +40.8 (sign-off, worst of all modes)
     - 0
     - +6.6 (func and capture, FF)
     - none
     - 0 (drc and routing passed)
     - as 2.0; frozen: 0 added, removed, moved or resized, 33 nets rerouted
     - ``s18_recording_run``
   * - S19
     - 862af18, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS, 30 checks passed (lock, rebuilt, frozen among them), and all 12 own checks: release 2.1
     - +88.2 / +40.8 (sign-off, worst of all modes)
     - 0
     - +6.6 (func and capture, FF)
     - none
     - 0 (drc and routing passed)
     - as 2.0 (the same cells); frozen 0 added, removed, moved or resized, 33 nets rerouted
     - ``s19_signoff``
   * - S20
     - 862af18, ``signoff run signoff/achinsk_oq_eco.toml --release`` beside S19, on the working build
     - SIGNOFF PASS with the release bars, 31 checks passed (record among them): release 2.1
     - +88.2 / +40.8 (sign-off, worst of all modes)
     - 0
     - +6.6 (func and capture, FF)
     - none
     - 0 (drc and routing passed)
     - as S19
     - ``s19_signoff``
   * - B3
     - faadfcd (RTL), 014b19a (flag checks)
     - bench, coverage and mutants in sign-off; the STATUS flag checks in the bench and by proof, with their cases
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 712 of 712 lines, 323 of 323 branches; mutants 28 of 30, 19 of 20
     - ``b3_status_flags``
   * - H1
     - faadfcd, 7b3030a (grade 1100 constraints)
     - detailed placement at buffer_clk 909 ps
     - +8.9 / +2.4 (ideal clocks)
     - 0
     - not timed
     - not routed
     - not routed
     - 49,378 cells; die 116.10 x 232.20 um, 53.8%
     - ``h1_grade_1100``
   * - H2
     - as H1
     - routed and extracted; spare coverage failed (buffer 60.4 um)
     - +75.2 / +39.9
     - 0
     - +9.1
     - none
     - 0
     - not counted
     - ``h1_grade_1100``
   * - H3
     - as H1, islands at each part's centre of coverage
     - routed and extracted; spare coverage failed (fabric 101.7 um, buffer 77.3 um)
     - +62.1 / +34.1
     - 0
     - +10.3
     - none
     - 0
     - not counted
     - ``h3_spare_anchors``
   * - H4
     - 9febd62 (islands placed for coverage)
     - routed and extracted, views; spare coverage 39.6 / 36.7 / 15.7 um
     - +50.0 / +32.1
     - 0
     - +7.1
     - none
     - 0
     - 55,231 cells (1,020 spares); 8,028 um2
     - ``h3_spare_anchors``
   * - U1, U2
     - 2247c06 (configurations), layout of H4
     - ``signoff run`` with ``--record`` at grade 1000 (U1) and grade 1100 (U2); stopped in the clock audit, nothing recorded
     - sign-off slack 63 of 63 items passed at both grades
     - 0
     - passed (slack)
     - none
     - 0 (routing and drc passed)
     - electrical failed: 15 scan-enable leaf inputs at 340 ps of slew
     - ``h5_scan_enable_drive``
   * - H5
     - 86de8e9 (scan-enable tree's upper levels on BUFx12f)
     - routed and extracted, views; own clock measurement failed (fabric_clk insertion 357.9 ps)
     - +91.2 / +46.4
     - 0
     - +6.6
     - none
     - 0
     - 56,324 cells (1,020 spares)
     - ``h5_scan_enable_drive``
   * - U3, U4
     - 7701529, layout of H5
     - ``signoff run`` with ``--record`` at both grades; stopped once H5 failed the clock measurement, nothing recorded
     - sign-off slack 63 of 63 items passed at grade 1100
     - 0
     - passed (slack)
     - none
     - 0 (routing and drc passed)
     - electrical not reached
     - ``h6_slvt_clock_tree``
   * - M1
     - c2ea749
     - circuit simulation of the synchronizer flop at SS and TT
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - tau 21.9 / 13.4 ps, window 3.0 / 1.5 ps (SS / TT)
     - ``m1_metastability``
   * - H6
     - 5f1e8d1 (clock trees' buffers in SLVT)
     - routed and extracted, views; release layout
     - +72.6 / +27.4
     - 0
     - +10.1
     - none
     - 0
     - 56,117 cells (1,020 spares, 629 SLVT); insertion 314.8 / 265.4 ps
     - ``h6_slvt_clock_tree``
   * - S21
     - 5f1e8d1, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
     - SIGNOFF PASS at both grades, 29 checks each, and every own check at both grades: release 3.0 recorded
     - +78.9 / +125.1 at grade 1000, +78.9 / +34.1 at grade 1100 (sign-off, worst of all modes)
     - 0
     - +9.5 (capture, FF)
     - none
     - 0 (drc and routing passed)
     - 56,117 cells (55,097 of logic, 1,020 spares); 58.12 / 60.58 mW
     - ``s21_signoff``
   * - H7
     - e9f6b0b, the flow in a folder of its own
     - routed, views: the routed DEF of S21 byte for byte (SHA-256 48aa9380...f5b19)
     - as S21
     - 0
     - as S21
     - none
     - 0
     - as S21
     - ``s21_signoff``
   * - S22
     - e9f6b0b, ``signoff run ... --release`` on both configurations, on S21's build
     - stopped in the capture-mode clock audit after 93 minutes; every check that ended passed at both grades (24 checks each); clocks, sdc, constrained, exceptions, goals and record not judged
     - as S21
     - 0
     - as S21
     - none
     - 0 (drc and routing passed)
     - as S21
     - ``s21_signoff``
   * - S23
     - 73ccd4e, clean checkout, ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF PASS with the release bars at both grades, 30 checks each, and every own check; the routed DEF of S21 byte for byte; release 3.0 signed off
     - as S21
     - 0
     - as S21
     - none
     - 0 (drc and routing passed)
     - as S21
     - ``s21_signoff``
   * - J1
     - a935862 (rules mended: grant mask, injection arm, held read data, requests in reset), clean checkout, within S24
     - routed and extracted, views; release layout
     - +53.7 / +48.5 (flow, grade 1100)
     - 0
     - +4.8
     - none short of tracks (350 over the adjusted capacity)
     - 0
     - 55,355 cells (1,020 spares, 533 SLVT); derated insertion 323.2 / 290.2 ps
     - ``j1_ring_and_scheduler_mend``
   * - S24
     - a935862, clean checkout, ``make signoff SIGNOFF_ARGS=--record``
     - every check passed at both grades but rebuilt (the committed spare inventory was the previous layout's), and every own check: J1 recorded
     - +58.3 at grade 1000, +54.4 at grade 1100 (sign-off, worst of all modes)
     - 0
     - +7.8 (FF)
     - none
     - 0 (drc and routing passed)
     - 55,355 cells; 57.82 / 60.27 mW
     - ``j1_ring_and_scheduler_mend``, ``c2_clock_derates``
   * - S25
     - 87a6abd, clean checkout, ``make signoff SIGNOFF_ARGS=--release``
     - SIGNOFF PASS with the release bars at both grades, 30 checks each (record and rebuilt included), and every own check (16 at grade 1000 with the five rule tests, 3 at grade 1100); the routed DEF of S24 byte for byte; release 3.1 signed off
     - as S24
     - 0
     - as S24
     - none
     - 0 (drc and routing passed)
     - as S24
     - ``j1_ring_and_scheduler_mend``
