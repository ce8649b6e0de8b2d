Sign-off of the 54% layout
==========================

Run S5 is ``make signoff`` at commit 32ba3d5 from a clean checkout into an
empty build folder: synthesis, the flow to GDS and views (layout F8, the same
DEF at every stage as the F8 run), the project's own checks on the routed
layout, the whole sign-off run, and the read-back of the views beside it
(run V2). It took 80 minutes, 61 of them in the sign-off run.

::

    PASS  clocks       27 of 27 items passed, 3713 s
    PASS  slack        63 of 63 items passed, 719 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_enqueue_gbps=256 bench_dequeue_gbps=256 die_area_um2=26958 core_area_um2=26211
             cell_area_um2=7647.9 wire_length_um=3.7857e+05 power_mw=74.378 setup_slack_ns=0.037743
             hold_slack_ns=0.007535 timed_endpoints=68575 exceptions=35 excepted_endpoints=8937
    SIGNOFF PASS achinsk_oq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: the sign-off run and all 9 own checks passed

The five not-applicable checks have nothing to judge here: no view is
committed to be rebuilt, nothing is frozen, the kit has no antenna rules, no
macro is a hardened block, and the project lists no faults of its own.

The clock-pin slew at TT is 31.1 ps at ``u_skid2.input_data[59]``, with no
pin over 60 ps (86.6 ps on 23 pins in S4). Every figure of the recording run
S4 lies within the record check's 2%, so F8's changes to the tree left the
main figures where F7 had them.

=====================================  ================  ================
Figure                                 S4 (F7)           S5 (F8)
=====================================  ================  ================
Worst setup slack, all modes           +36.2 ps          +37.7 ps
Worst hold slack, all modes            +7.2 ps           +7.5 ps
Clock-pin slew, TT                     86.6 ps (open)    31.1 ps
Static IR drop, VSS / VDD              1.92% / 1.28%     1.92% / 1.29%
Power at the workload, SS              74.35 mW          74.38 mW
Cell area                              7,690.5 um2       7,647.9 um2
Wire length                            380,330 um        378,570 um
=====================================  ================  ================

Setup is set by the buffer domain's ENQUEUED counter increment, the worst
hold by the ring inputs on scan_clk in capture mode at FF (``ring_in_data[27]``
to ``u_ring_node.ring_out_data[27]``), and functional hold at FF by the lane
inputs (``lane3_data[113]``, +10.2 ps).

Own checks
----------

=====================  ===========  ================================================
Own check              Result       Figures
=====================  ===========  ================================================
Scan shift             16 of 16     every chain
Reset, four states     10 of 10     no unknown control output
Clock measurement      6 of 6       insertion 335.8 / 327.0 ps, skew 34.7 / 44.1 ps (fabric / buffer)
SLVT share             1 of 1       0 of 49,039 cells
Floorplan and scan     47 of 47     utilization 53.8%, routed DEF
Shift-mode hold cuts   3 of 3       1,027 endpoints, all chained scan flops on scan_en
Controller simulation  97 of 97
Random start           8 of 8       no check fired, BENCH PASS
View read-back         9 of 9       three SDC, LEF, GDS, three Liberty views (V2)
=====================  ===========  ================================================
