Clean-checkout sign-off and release run of release 2.1
======================================================

Run S19 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` at commit 862af18,
from a clean clone into an empty build folder: synthesis of release 2.0, its
flow with the spare stage, the patched sources and their synthesis, the
metal-only change on the routed base, the GDS and every view of the changed
layout, its picture, the project's 12 own checks on ``build/achinsk_oq_eco``,
and the whole sign-off run of ``signoff/achinsk_oq_eco.toml`` with the views'
read-back beside it. The clone stood beside the locked copy of the
specification, so the lock check ran. It took 92 minutes, beside run S20 and
CI::

    PASS  rebuilt      2 of 2 items passed
    PASS  lock         2 of 2 items passed
    PASS  frozen       18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        63 of 63 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  goals        9 of 9 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS achinsk_oq_eco: 30 passed; not applicable: antenna, levels, faults, record
    signoff: the sign-off run of signoff/achinsk_oq_eco.toml and all 12 own checks passed

The base's routed DEF was that of release 2.0 byte for byte, and the changed
layout that of run X1::

    402b242608f923965edb5fb014f40d48a8319323f6c821779c48f4ad88acb0c5  achinsk_oq/10_final.def
    40c2135c09ce4d8973b1093125a86b8458dc68d396e9cd2aea16070d7c603b61  achinsk_oq_eco/10_final.def

The clone held no change after the run, so the figures that S19 recorded are
those that S18 had written to ``runs/signoff.csv``. Its worst paths per clock
are those of S17 and S18 (record S18). The frozen figures were 0 cells added,
removed, moved and resized, and 33 nets rerouted (at most 33), with no change
to ports, pins, pin order, outline, placement, base layers, clock tree or the
held layers V4, M5, V5, M6, V6, M7, V7, M8, V8, M9 and V9.

Run S20 is ``signoff run signoff/achinsk_oq_eco.toml --release -j 8`` at the
same commit, in the working build after ``make eco-views`` had brought it to
862af18 (the base and the change again byte for byte as above). It ended::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS achinsk_oq_eco: 31 passed; not applicable: antenna, levels, faults

CI (``.ci/run`` in a fresh clone of 862af18, with an empty HOME) ended
``ci: 8 passed, 0 failed``, with the patched sources' bench, coverage and
mutants and ``make eco-bench-case`` in it.

What was not run: ``make signoff-base`` at 862af18. Release 2.0 alone was last
judged whole by run S15 at a682117, and at 862af18 only by the parts of CI
that build and check it (the flow through placement, its early sign-off with
the crossing constraints, the floorplan, spare and shift-cut checks, and the
equivalence of the placed netlist).

After the release
-----------------

A read of the change after S20 found that ``make eco`` (and so ``make
eco-views``) needed the base's spare inventory but had no rule to write it, so
it held only where the base's views or ``make signoff``, which wrote it from a
step of its own, had run first. From a clean clone of 2d196e3, ``make eco
THREADS=8`` built the base and then stopped in the change stage::

    Error: eco.tcl, 73 couldn't open "build/achinsk_oq/views/achinsk_oq_spares.csv": no such file or directory

Commit a29089a makes the inventory a prerequisite of the change stage. From a
clean clone of it, ``make eco THREADS=8`` wrote the base's inventory (equal to
``doc/achinsk_oq_spares_base.csv``) and built the changed layout of S19 byte for
byte (``40c2135c...7c603b61``). ``make signoff`` is otherwise as at 862af18 and
was not run whole again.
