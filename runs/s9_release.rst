Release run of release 1.1
==========================

Run S9 is ``signoff run signoff/achinsk_oq.toml --release`` in the clean
checkout of commit 03cb626, on run S8's build. It started once S8 had built
the layout and run its own checks, and ran beside S8's sign-off run, with 5
jobs. It took 130 minutes, most of them in the clocks check, whose three
audits at SS ran one after another for lack of job slots.

::

    PASS  clocks       27 of 27 items passed, 7795 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_enqueue_gbps=256 bench_dequeue_gbps=256 bench_steady_start_ns=694 bench_steady_end_ns=4799.1
             bench_cycles=6549 synth_cells=39464 die_area_um2=26958 core_area_um2=26211 cell_area_um2=7736.8
             wire_length_um=3.8722e+05 power_mw=57.063 period_ns=1 setup_slack_ns=0.04581 hold_slack_ns=0.003372
             timed_endpoints=69565 exceptions=35 excepted_endpoints=8953 max_delays_ns=15.8
    SIGNOFF PASS achinsk_oq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed with nothing open (``signoff/pending`` is empty), the
report marks the run as a release, and every figure equals S8's. The goals
check holds the release goal on ``power_mw`` (57.063, at most 67).

This is release 1.1 of the block: RTL of commit c17ce40, flow of ddb2cad,
constraints and configuration of 03cb626, layout G4. Release 1.0 stays commit
32ba3d5 (runs S5 and S6).
