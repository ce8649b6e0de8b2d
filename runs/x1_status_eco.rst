STATUS change on the routed database of release 2.0
====================================================

Release 2.1 adds single seen and the write-one-to-clear flags of STATUS by a
metal-only change on the routed layout of release 2.0 (specification, section
STATUS error flags ECO). X0 was a trial of the change script on a copy of the
2.0 layout, made while the scratch routing and the splice were tried out. X1
is ``make eco THREADS=8`` with the final change script, on the base that make
rebuilt from ``rtl/`` at commit d4ae2c7 with the new crossing constraints.

Base
----

The rebuilt base (``make views THREADS=8``, about 8 minutes) has the routed DEF
of release 2.0 byte for byte, so the new lines of the crossing constraints,
which name pins that have no path from the ring domain in 2.0, changed nothing
in the flow::

    402b242608f923965edb5fb014f40d48a8319323f6c821779c48f4ad88acb0c5  build/achinsk_oq/10_final.def

The synthesized netlist and the chain list were equal to those of the 2.0
build too.

Change
------

The change script chose the island by the summed distance to the ten joined
cells and opened chain 12 at its nearest link within M1 to M4::

    eco: island buffer_queue_1           443.7 um to the joined cells
    eco: island buffer_registers_0       164.7 um to the joined cells
    eco: island buffer_scheduler_0       409.9 um to the joined cells
    eco: chain 12 opened after u_ring_node.u_buffer_registers.dequeued\[1\]\[3\]$_SDFFE_PP0P_ (position 388)
    eco: 14 spares of 7 kinds used, 19 existing nets gain or lose a pin, 14 nets made, 33 nets to route
    eco: 0 new cells, 19 start nets gained or lost a pin

Every rewired existing net lies within M1 to M4 in the base, which the script
checks before it writes the change list (``eco_changes.csv``, 60 rows: 14
spares, 31 pins moved, 14 nets made and the chain). The scan-enable leaf
``scan_enable_0_304`` keeps its 32 flops and gains the BUFx2 of the new flop.

The 33 nets were routed on M2 to M4 in the scratch copy, where 50,924 other
nets were held and 312,273 of their shapes in the window (35.65 to 92.87 by
173.73 to 243.15 um) became obstructions. The router used 371 um of wire
(M2 8, M3 158, M4 205 um) and 576 vias. Its report lists 1,507 markers, all on
M5 and M7 at the top edge, between port pins and the obstructions of the
scratch copy, where no changed net runs. None is on M1 to M4. Sign-off's DRC,
LVS and routing checks judge the spliced layout itself.

Timing
------

Extracted, worst of SS and FF, from ``eco_endpoints.txt`` (ps). The flow's
mode has the func constraints.

=================================  ======  ======  =======  =======  =======  ======
Endpoint                           func    func    capture  capture  shift    shift
                                   setup   hold    setup    hold     setup    hold
=================================  ======  ======  =======  =======  =======  ======
D of ``read_data[1]``              +71.0   +68.9   +83.0    +68.9    +83.0    +68.9
D of double seen                   +411.5  +46.1   +411.5   +46.1    +464.6   +46.1
D of single seen                   +409.3  +61.9   +409.3   +61.9    +584.7   +61.9
SI of single seen                  +776.8  +36.0   +776.8   +36.0    +9686.8  +36.0
SI of the flop after single seen   +786.1  +32.9   +786.1   +32.9    +9696.1  +32.9
=================================  ======  ======  =======  =======  =======  ======

X0 gave the same figures. No hold buffer is needed. The flow's own summary
before and after the change:

==============================  ==========  ==========
Flow mode, extracted (ps)       2.0 base    X1
==============================  ==========  ==========
Setup, buffer_clk               +35.9       +35.7
Setup, fabric_clk               +78.6       +78.6
Setup, path delay group         +116.8      +71.0
Hold, worst group               +8.0        +8.0
==============================  ==========  ==========

The path delay group's worst path is now D of ``read_data[1]`` from the held
request, under the crossing's 1,000 ps bound.

Constraints on the base
-----------------------

The first CI run after the change's sign-off configuration landed failed its
early sign-off of the placed base, on the exception lines that the change
brought into the crossing constraints::

    FAIL  exceptions   2 of 3 items passed, 762 s
            fail paths: 3 of 38 exceptions match no path in any mode: set_max_delay at constraints/crossings.sdc:37, set_false_path at constraints/crossings.sdc:38, set_false_path at constraints/crossings.sdc:70

In the base, the D pins of double seen and of the spare flop have no path from
the ring domain, so the bound and the two hold cuts match nothing, and
``make signoff-base`` would have failed in the same way. The shift-cut check
failed there too, on the unused spare flop that the hold cut of shift names.
The lines now name the pins only where D of the spare flop is the change's net
``eco_single_next``, so the base is constrained as release 2.0 was and the
changed layout as in S17. A first form of the condition asked for the change's
nets by name, which the flow's own constraint check of the base rejected as a
query that finds nothing.

What was not judged here
------------------------

The run gives the flow's timing only. The sign-off figures of the change (all
modes and corners, frozen, DRC, LVS, equivalence) come from the sign-off runs.
