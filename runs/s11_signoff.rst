Sign-off of release 1.2
=======================

Run S11 is ``make signoff`` at commit e0a35f1 from a clean checkout into an
empty build folder: synthesis and the flow of release 1.1 to its routed
database (15 minutes), the ECO on it (3.5 minutes), the synthesis of the
patched RTL, the ECO's GDS and views, the project's own checks on the ECO's
layout, the whole sign-off run of ``signoff/achinsk_oq_eco.toml``, and the
read-back of the views with its failing cases beside it. The rebuilt routed
DEF of release 1.1 is byte for byte that of run S8, and the ECO's DEF and
scan-chain description are those of run W4. It took 99 minutes, 77 of
them in the sign-off run, which shared the machine with the release run S12
and, for its first minutes, with CI::

    PASS  frozen       5 of 5 items passed, 474 s
    PASS  slack        63 of 63 items passed, 954 s
    PASS  clocks       27 of 27 items passed, 4597 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_enqueue_gbps=256 bench_dequeue_gbps=256 bench_steady_start_ns=694 bench_steady_end_ns=4799.1
             bench_cycles=6625 synth_cells=38726 die_area_um2=26958 core_area_um2=26211 cell_area_um2=7750.7
             wire_length_um=3.8848e+05 power_mw=56.797 period_ns=1 setup_slack_ns=0.047861 hold_slack_ns=0.003372
             timed_endpoints=69637 exceptions=35 excepted_endpoints=9061 max_delays_ns=15.8
    SIGNOFF PASS achinsk_oq_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    signoff: the sign-off run of signoff/achinsk_oq_eco.toml and all 10 own checks passed

Own checks
----------

=====================  ===========  ================================================
Own check              Result       Figures
=====================  ===========  ================================================
Scan shift             16 of 16     every chain, the buffer chains 632 or 633 flops
Reset, four states     10 of 10     no unknown control output
Clock measurement      6 of 6       insertion 327.5 / 307.4 ps, skew 22.7 / 28.4 ps (fabric / buffer)
SLVT share             1 of 1       0%
Floorplan and scan     47 of 47     routed DEF against the 1.1 floorplan
Shift-mode hold cuts   3 of 3       every matched endpoint a chained scan flop on scan_en
Controller simulation  97 of 97
Random start           8 of 8       patched RTL and bench, no check fired, BENCH PASS
View read-back         9 of 9       three SDC, LEF, GDS, three Liberty views
View read-back cases   all failed   each part on its bad input, for the expected reason
=====================  ===========  ================================================

Notes
-----

The frozen check compared the ECO's DEF with the routed DEF of release 1.1
that this checkout rebuilt, and found no change in ports, pins, pin order,
outline or placement. The goals check held the ECO's own limits::

    pass cells_added | 102 (at most 110)
    pass cells_moved | 0 (at most 0)
    pass cells_resized | 0 (at most 20)
    pass nets_rerouted | 160 (at most 300)
    pass power_mw | 56.797 (at most 67)

Every figure equals the recording run's (S10), and the record check passed
on all 20 of them. The lock check had nothing to compare in this checkout,
which stands where no copy of the locked files is beside it; it passed in
runs S10 and S12, in the working checkout, where the locked limits and
bench matched the committed ones. Antenna, rebuilt, levels and faults had
nothing to judge, as in release 1.1.

Against release 1.1 (run S8) the worst setup slack rose from +45.8 to
+47.9 ps, the worst hold slack stayed at +3.4 ps, the buffer_clk insertion
rose by 0.2 ps and its skew fell by 0.1 ps, and the cells after routing grew
from 54,393 to 54,495. Run S10's record gives the table.
