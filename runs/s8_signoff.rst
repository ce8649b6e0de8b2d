Sign-off of release 1.1
=======================

Run S8 is ``make signoff`` at commit 03cb626 from a clean checkout into an
empty build folder: synthesis, the flow to GDS and views (layout G4, the same
DEF at the tree and after routing as the G4 run), the project's own checks on
the routed layout, the whole sign-off run, and the read-back of the views
with its failing cases beside it (run V4). It took 86 minutes, 73 of them in
the sign-off run, which shared the machine with the release run S9 from its
eleventh minute on::

    PASS  clocks       27 of 27 items passed, 4376 s
    PASS  slack        63 of 63 items passed, 1148 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_enqueue_gbps=256 bench_dequeue_gbps=256 bench_steady_start_ns=694 bench_steady_end_ns=4799.1
             bench_cycles=6549 synth_cells=39464 die_area_um2=26958 core_area_um2=26211 cell_area_um2=7736.8
             wire_length_um=3.8722e+05 power_mw=57.063 period_ns=1 setup_slack_ns=0.04581 hold_slack_ns=0.003372
             timed_endpoints=69565 exceptions=35 excepted_endpoints=8953 max_delays_ns=15.8
    SIGNOFF PASS achinsk_oq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: the sign-off run and all 10 own checks passed

The five not-applicable checks have nothing to judge here, as in release 1.0.
Every figure is the recording run's (S7), and the record check passed on all
20 of them. The goals check holds the release goal, ``power_mw (57.063) at most
67``.

Own checks
----------

=====================  ===========  ================================================
Own check              Result       Figures
=====================  ===========  ================================================
Scan shift             16 of 16     every chain
Reset, four states     10 of 10     no unknown control output
Clock measurement      6 of 6       insertion 327.5 / 307.2 ps, skew 22.7 / 28.5 ps (fabric / buffer)
SLVT share             1 of 1       0%
Floorplan and scan     47 of 47     utilization 53.8%, routed DEF
Shift-mode hold cuts   3 of 3       every matched endpoint a chained scan flop on scan_en
Controller simulation  97 of 97
Random start           8 of 8       no check fired, BENCH PASS
View read-back         9 of 9       three SDC, LEF, GDS, three Liberty views (V4)
View read-back cases   all failed   each part on its bad input, for the expected reason
=====================  ===========  ================================================

Against release 1.0
-------------------

=====================================  ================  ================
Figure                                 Release 1.0 (S5)  Release 1.1 (S8)
=====================================  ================  ================
Power at the workload, whole run, SS   74.38 mW          57.06 mW
Power over the steady window, SS       76.11 mW (P2)     65.80 mW (P3)
Worst setup slack, all modes           +37.7 ps          +45.8 ps
Worst hold slack, all modes            +7.5 ps           +3.4 ps
Insertion, fabric / buffer, SS         335.8 / 327.0 ps  327.5 / 307.2 ps
Skew, fabric / buffer, SS              34.7 / 44.1 ps    22.7 / 28.5 ps
Clock-pin slew, TT                     31.1 ps           32.6 ps
Static IR drop, VSS / VDD              1.92% / 1.29%     1.53% / 1.02%
Cells after routing                    53,687            54,393
Mutants, all / control                 28 of 30, 19/20   28 of 30, 19/20
=====================================  ================  ================

The hold margin shrank by 4.1 ps, at the lane inputs into their gated skid
input registers in capture at FF (run G4 gives the path). The fabric insertion
margin grew from 14.2 to 22.5 ps. The latest fabric pin is now a register
(``u_write_arb.fb_write_data[145]``, 327.5 ps) and no longer a bank's write
clock pin (335.8 ps in release 1.0), because each memory gate, sized up,
drives its macro's clock pin faster than the buffer of release 1.0 did. The
latest buffer pin is still a bank's read clock (307.2 ps, 327.0 ps in 1.0). The power
split is in the record of run S7.

Not run here: the steady-window power (run P3 on the same layout).
