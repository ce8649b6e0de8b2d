Recording run of release 1.2
============================

Run S10 is ``signoff run signoff/achinsk_oq_eco.toml --record`` on layout W4,
the ECO of release 1.2 on the routed database of release 1.1, in the working
build at commit e2036b4 (its patched bench is the final one, and its
configuration that of commit 90797dd). It took about 60 minutes at ``-j 8``::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        63 of 63 items passed
    PASS  clocks       27 of 27 items passed
    PASS  goals        8 of 8 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS achinsk_oq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check has nothing to compare in a recording run, and the other
four not-applicable checks had nothing to judge, as in release 1.1. The
frozen check compared the ECO's DEF with the routed DEF of release 1.1
(``build/achinsk_oq/10_final.def``)::

    pass ports | 0 changes
    pass pins | 0 changes
    pass pin_order | 0 changes
    pass outline | 0 changes
    pass placement | 0 changes
    pass cells_added | 102 (at most 160)
    pass cells_moved | 0 (at most 0)
    pass cells_resized | 0 (at most 20)
    pass nets_rerouted | 160 (at most 300)

The configuration's limit on ``cells_added`` was 160 in this run. Commit
99c2ee1 lowered it to 110, the plan's logic and repair without fill, once this
run and run W4 had shown that the frozen check counts no fill.

Frozen figures
--------------

================  =====  =====  ==========================================
Figure            S10    Limit  Of which
================  =====  =====  ==========================================
cells_added       102    110    83 cells of logic, 19 hold buffers
cells_removed     0             the 514 filler cells taken out are not counted
cells_moved       0      0
cells_resized     0      20
nets_rerouted     160    300    58 start nets, 102 new nets
================  =====  =====  ==========================================

Against release 1.1
-------------------

Sign-off's worst slack in each mode, in ps (setup at SS, hold at FF):

=========  ======================  ======================
Mode       1.1 (S8) setup / hold   1.2 (S10) setup / hold
=========  ======================  ======================
func       +45.8 / +3.4            +47.9 / +3.4
shift      +98.9 / +9.1            +78.9 / +9.1
capture    +45.8 / +3.4            +47.9 / +3.4
=========  ======================  ======================

The worst setup path of func and capture runs from
``u_drain.assembly_header_q[0]`` to ``u_free_list.free_count_q[11]``, and the
worst hold path from ``lane1_data[118]`` into its skid input register, in both
releases. In shift the worst setup path runs from ``buffer_rst_n`` through the
read multiplexer into ``u_ring_node.u_buffer_registers.read_data[10]``.

=====================================  ================  ================
Figure                                 1.1 (S8)          1.2 (S10, W4)
=====================================  ================  ================
Power at the workload, SS              57.06 mW          56.80 mW
Insertion, fabric / buffer, SS         327.5 / 307.2 ps  327.5 / 307.4 ps
Skew, fabric / buffer, SS              22.7 / 28.5 ps    22.7 / 28.4 ps
Clock-pin slew, TT                     32.6 ps           32.6 ps
Static IR drop, VSS / VDD              1.53% / 1.02%     1.52% / 1.02%
Cells after routing, without fill      54,393            54,495
Bench cycles of the workload run       6,549             6,625
Coverage, lines / branches             100% / 100%       100% / 100%
Mutants, all / control                 28 of 30, 19/20   28 of 30, 19/20
=====================================  ================  ================

The worst setup path of func and capture still ends at
``free_count_q[11]`` and gained 2.1 ps, because the clock leaves that the new
registers joined were routed again. The shift-mode setup path from the
buffer reset port through the read multiplexer into ``read_data[10]`` lost
20.0 ps to the read OR of FREE_MIN. Hold is unchanged. Insertion and skew come
from the project's own clock measurement on W4 (run W4).

The power figure is not a like-for-like comparison. The patched bench reads
FREE_MIN during the workload, and its run grew from 6,550 to 6,626 ns with
the same steady window (694 to 4,799.1 ns). With the 1.1 bench, the ECO layout
gave 57.08 mW (run W4's sign-off of the layout groups).

Not run here: the steady-window power of release 1.2.
