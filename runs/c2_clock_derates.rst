Clock measurement with the derates
==================================

The clock measurement used to remove the constraints' timing derates before it
measured, and so judged the nominal tree against the insertion and skew
targets, which the requirements give with OCV. It passed a tree that met
350 ps only nominally: the LVT tree of run H4 had 342.6 ps of ``fabric_clk``
insertion, about 359.7 ps with the 5% late derate.

``scripts/clock_measure.tcl`` now keeps the derates of the constraints. The
insertion is the latest sink's late arrival, and the skew that arrival less the
earliest sink's early arrival, both judged against 350 and 80 ps at each
grade. The nominal figures are printed beside them and not judged. The skew
keeps the common path's pessimism (no CRPR), about 15 ps, so it is
conservative. The case ``make clock-measure-case`` runs the measurement with
``tests/cases/clock_late_derate.sdc`` (a further 20% late on the clock paths)
and ``tests/cases/clock_early_derate.sdc`` (20% early), and passes only when
each fails on the items that its derate reaches.

==============================  ====================  ====================
Figure (SS, both grades)        Release 3.0 layout    Layout J1 (run S24)
==============================  ====================  ====================
``fabric_clk`` insertion        330.6 ps              323.2 ps
``fabric_clk`` skew             65.9 ps               69.1 ps
``buffer_clk`` insertion        278.7 ps              290.2 ps
``buffer_clk`` skew             57.2 ps               62.6 ps
Nominal, ``fabric_clk``         314.8 ps, 23.5 ps     307.8 ps, 25.5 ps
Nominal, ``buffer_clk``         265.4 ps, 21.4 ps     276.4 ps, 28.1 ps
==============================  ====================  ====================

The nominal skew is late arrival to late arrival. Early to late it is 36.3
and 32.2 ps on the release 3.0 layout, and 40.4 and 36.8 ps on J1. On J1 the
latest ``buffer_clk`` sink is the read clock of front-buffer bank 1
(``u_front_buffer.u_bank1.u_macro/rclk``), and the latest ``fabric_clk``
sink is a skid register (``u_skid3.entry[127]``). Both targets hold with the
derates at both grades, so nothing is pending. On J1 both cases failed as
expected at both grades.

The measurement reads rising edges only. The falling-edge late latency of
353.1 ps seen on the release 3.0 layout (at ``u_skid1.entry[547]``) is not a
target, since every register is clocked on the rising edge.
