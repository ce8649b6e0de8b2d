Bench, coverage and mutants of the STATUS change
================================================

Run B2 is ``signoff run signoff/achinsk_oq_eco.toml --only
lock,design,bench,coverage,mutants -j 4`` on the sources that ``make
eco-sources`` patches from ``rtl/`` and ``tb/`` with ``eco/status_clear.patch``
and ``eco/status_clear_bench.patch``, once with the default draw of mutants and
once each with ``--seed 2`` and ``--seed 3``, and ``make eco-bench-case`` on the
2.0 RTL.

Patched bench on the patched RTL
--------------------------------

=============  ===========  ====================  ==============  ============  =================
Draw           Bench        Lines / branches      All mutants     Control       Survivors
=============  ===========  ====================  ==============  ============  =================
default        18 of 18     100% (712) / 100%     28 of 30        19 of 20      20, 29, 103
                            (323)
``--seed 2``   18 of 18     100% / 100%           29 of 30        20 of 20      5
``--seed 3``   18 of 18     100% / 100%           28 of 30        18 of 20      1, 3, 94, 110
=============  ===========  ====================  ==============  ============  =================

The default draw is the one that sign-off and CI run. It keeps the numbers of
release 2.0: the same draw on the 2.0 sources changes the same line under every
one of its 53 numbers, so survivors 20, 29 and 103 are those of the
specification's section Mutants that no test catches. None of its mutants lies
in the new logic (the STATUS write decode, the single seen register, the clear
of double seen and the read multiplexer at 0x28). The ``--seed 3`` draw put one
there, ``status_write`` stuck at 1 in the buffer-domain registers, and the
``ring_reset`` run caught it. Mutant 5 of ``--seed 2`` (a step bit of
DROPPED_CELLS) survives on the 2.0 bench as well.

Patched bench on the 2.0 RTL
----------------------------

``make eco-bench-case`` builds the patched bench on ``rtl/``. The four runs with
new STATUS checks failed on those checks alone and reached their last steps,
and the seven other runs passed::

    eco-bench-case: run ecc failed on 9 STATUS checks alone and reached its last step
    eco-bench-case: run ring_regs failed on 1 STATUS checks alone and reached its last step
    eco-bench-case: run buffer_reset failed on 4 STATUS checks alone and reached its last step
    eco-bench-case: run ring_reset failed on 2 STATUS checks alone and reached its last step
    eco-bench-case: failed as expected, on STATUS checks alone

The first failures of ``ecc`` and ``ring_regs`` read::

    [964.552 ns] ERROR single-bit link error: STATUS reads 00000000, expected stopped 00, single seen 1, double seen 0
    [17540.695 ns] ERROR STATUS clear sweep: 5 of 28 reads out of bounds, first: clear ffffffff sent in cycle 16608, acknowledged in 16636, error in 16638 to 16653: STATUS reads 00000000, ...

The case itself failed on each bad input given to it: the patched RTL (no run
failed), the 2.0 bench (no run failed), a non-STATUS check made to fail (one
check besides the STATUS checks) and the bench's error limit cut from ten to
four (the runs stopped before their last steps).

Faulty copies of the new logic
------------------------------

Eighteen faulty copies of the new RTL were run against the patched bench. The
first draft of the bench missed a write with bit 1 at 0 that set single seen,
and the "left clear" checks were added for it. Sixteen copies are now caught.
The two that pass make the clear win over an error in the cycle in which the
write is taken, one for each flag: the bench cannot see that cycle, and its
bound accepts either value there.

Weaknesses
----------

* The clear window from send to acknowledge is 25 to 30 buffer cycles, so a
  clear taken early or late within it passes.
* The race sweep uses corrected link-memory errors on single seen alone.
  Double seen is checked set, held and cleared, not in a race.
* The flags across a fabric reset, and a STATUS write lost to a ring reset,
  are not run.
* On the 2.0 RTL ``ecc`` fails nine checks against the bench's limit of ten,
  so one more failing check there would stop the run, which the case reports.
