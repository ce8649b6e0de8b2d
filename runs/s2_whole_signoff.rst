First whole sign-off run
========================

Run S2 was ``make signoff`` at commit 435965f: the flow from the RTL to GDS
and views (layout of run F5), the whole sign-off run, and the project's own
checks on the routed layout.

::

    SIGNOFF FAIL achinsk_oq (not signed off): 25 passed; failed: gatesim, ir, clocks, record

Passed: lock, design, bench, coverage, mutants, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, drc, lvs, corners,
parasitics, slack (63 items, all modes and corners), electrical, sdc,
constrained, exceptions and goals. Figures: setup slack +36.9 ps and hold
slack +3.3 ps (worst over modes and corners), 73.96 mW at the workload,
die 27,462 um2, 256 Gb/s in and out.

The misses and what followed:

* gatesim: every run failed from the all-ones start with ``ring packet kind 3
  addr ffff from the node with no request in flight`` at 4.3 ns, before the
  ring reset had acted. The bench judged the ring output from time zero; it
  now waits for the first ring reset to act (commit 0f96394), and a rerun of
  the bench and gate simulation passed 18 and 24 items.
* ir: ``drop/VSS: 3.1224 % (at most 3)`` at front-buffer bank 2. Run I2
  halved the M7 strap pitch (commit c6daabb) and read 1.49%.
* clocks: ``slew/func/TT: 82.258 ps (at most 60),
  u_drain.output_header_q[8]/CLK; 8 of 10913 pins over``, on the leaves that
  also drive a memory clock pin up to 30 um away.
* record: ``runs/signoff.csv has no row for achinsk_oq``.

The exceptions and clocks checks took 72 minutes of the run, most of it in
the per-port audit of each mode at SS.
