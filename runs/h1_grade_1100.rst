Grade 1100 at placement and after routing
=========================================

The layout runs of release 3.0 are H1 to H6. The commit messages that made
them name them G1 to G6, which were already the names of four runs of
release 1.1.

Runs H1 and H2 lay out the 3.0 RTL (the 2.0 RTL with the STATUS change folded
in, commit faadfcd) with the constraints of grade 1100, ``buffer_clk`` at
909 ps (``BUFFER_PERIOD_PS = 909``, commit 7b3030a), at eight threads, with
the flow and spare stage of release 2.0 otherwise unchanged.

H1: the placed run
------------------

After detailed placement, with scan flops, clock gates, the derates and the
uncertainties in and ideal clocks, the flow's own report read::

    group                 worst    total neg   failing
    fabric_clk              8.9          0.0         0
    buffer_clk              2.4          0.0         0

``scripts/grade_paths.tcl`` listed every ``buffer_clk`` endpoint within 5% of
the period (45.5 ps), and ``scripts/grade_paths.py`` grouped them::

    grade_paths: 25 endpoints, 0 missing, in 3 groups
    u_ring_node.u_buffer_registers  counter    12   2.4  u_cell_queue.dropped_front_count[1] -> ...dropped_cells[31]
    u_scheduler                     scheduler  12  20.7  u_scheduler.add_mask_q[0] -> u_scheduler.deficit_q[0][16]
    u_cell_queue                    other       1  44.1  u_queue_mgr.stopped_q[2] -> u_cell_queue.cell_slot[0]

The worst path of each group was read in full (specification, section Speed
grades, subsection Starting point). Before timing repair, on the spare stage's
placement, two endpoints missed: the front drop count by 35.7 ps, and a path
from ``test_mode`` that only the flow's own mode times (19.0 ps).

H2: routed
----------

The flow went on to the routed layout without a change. Its extracted timing
at both corners read +75.2 / +39.9 ps of setup (fabric / buffer) and +9.1 ps
of hold, with no router violation. Five endpoints stood within 5% of the
period at SS, all counters of the register bank and the deficit adders.

The spare-coverage check failed on this layout::

    coverage: buffer: FAIL: 60.4 um at most (limit 60), from u_drain.output_header_q[13] to island buffer_drain_0

The islands are anchored at the registers nearest their units' centroids, and
the drain's output registers in the east channel stood 60.4 um from the
nearest spare flop. Run record H3 gives the fix.

Decision
--------

No group needed a change of the RTL, the floorplan or the pins: the flow's
repair closes the arithmetic paths at 909 ps, and the routed layout keeps
about 35 ps. The remaining work was the spare placement.
