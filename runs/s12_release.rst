Release run of release 1.2
==========================

Run S12 is ``signoff run signoff/achinsk_oq_eco.toml --release`` at commit
e0a35f1 in the working checkout, on the build of layout W4, which the clean
checkout of run S11 rebuilt byte for byte (the routed DEFs of release 1.1 and
of the ECO, and the ECO's scan-chain description). It started with S11 and ran
beside it and beside CI, with 5 jobs, and took 132 minutes, most of them in
the clocks check. The commits made in the checkout while it ran changed only
run records::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 495 s
    PASS  slack        63 of 63 items passed, 1571 s
    PASS  clocks       27 of 27 items passed, 7927 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_enqueue_gbps=256 bench_dequeue_gbps=256 bench_steady_start_ns=694 bench_steady_end_ns=4799.1
             bench_cycles=6625 synth_cells=38726 die_area_um2=26958 core_area_um2=26211 cell_area_um2=7750.7
             wire_length_um=3.8848e+05 power_mw=56.797 period_ns=1 setup_slack_ns=0.047861 hold_slack_ns=0.003372
             timed_endpoints=69637 exceptions=35 excepted_endpoints=9061 max_delays_ns=15.8
    SIGNOFF PASS achinsk_oq_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars passed with nothing open (``signoff/pending`` is empty), the
report marks the run as a release, and every figure equals S10's and S11's.
The goals check held the release goal on ``power_mw`` (56.797, at most 67)
and the ECO's own limits on the frozen figures (102 cells added, none moved or
resized, 160 nets rerouted). The lock check passed here: the locked limits and
bench matched the committed files.

This is release 1.2 of the block: the RTL and bench of release 1.1 with the
patches of ``eco/``, the ECO's scripts and configuration of commit e0a35f1, and
layout W4 on the routed database of release 1.1. Release 1.1 stays commit
03cb626 (runs S8 and S9), and release 1.0 commit 32ba3d5 (runs S5 and S6).
