Release run
===========

Run S6 is ``signoff run signoff/achinsk_oq.toml --release`` in the clean
checkout of commit 32ba3d5, right after run S5's ``make signoff`` there, on the
same build. It took 62 minutes with 9 jobs.

::

    PASS  clocks       27 of 27 items passed, 3684 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_enqueue_gbps=256 bench_dequeue_gbps=256 die_area_um2=26958 core_area_um2=26211
             cell_area_um2=7647.9 wire_length_um=3.7857e+05 power_mw=74.378 setup_slack_ns=0.037743
             hold_slack_ns=0.007535 timed_endpoints=68575 exceptions=35 excepted_endpoints=8937
    SIGNOFF PASS achinsk_oq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed with nothing open (``signoff/pending`` is empty), and
every figure equals S5's. The report marks the run as a release. The checks
that S5 ran also passed here, with the same items: lock, size, design,
structure, placement, bench, equiv, grid, lvs, crossings, coverage, rtl,
parasitics, electrical, corners, slack, power, routing, macros, ir, gatesim,
drc, mutants, exceptions, clocks, constrained, sdc, goals and record.

This is release 1.0 of the block: RTL logic of commit de8ac30 (assertions
qualified at 95ccd87), flow and constraints of commit 32ba3d5, layout F8.
