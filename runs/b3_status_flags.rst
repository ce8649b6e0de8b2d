STATUS flag checks of the 3.0 RTL
=================================

Run B3 is the bench side of release 3.0: the RTL of commit faadfcd (the 2.0
RTL with the STATUS change folded in) and the locked bench, which is the 2.0
bench with the STATUS bench change, with the flag checks of
``tb/oq_status_flags_check.sv``, ``formal/`` and ``scripts/status_flags.mk``
(commit 014b19a).

Bench, coverage and mutants in sign-off
---------------------------------------

``signoff run signoff/achinsk_oq.toml --only lock,design,bench,coverage,mutants``
passed the bench (18 of 18 runs), coverage (712 of 712 lines, 323 of 323
branches) and mutants (28 of 30 over all modules, 19 of 20 in control). The
survivors are 20, 29 and 103, as in 2.0 and 2.1. No mutant of the default draw
lies in the STATUS logic. The extra draw with ``--seed 3`` puts one there,
number 23, ``status_write`` stuck at 1, which ``ring_reset`` catches; the
draws with seeds 4 and 5 put none there.

The flag checks
---------------

With the check file in the design description, sign-off's design check
failed::

    bench/inside: 2 places where the bench reaches inside the design: tb/oq_status_flags_check.sv:48 bind oq_buffer_registers, ...

so the file stays out of it, and the checks run from ``make status-flags``
and ``make status-flags-proof``. Sign-off's mutant runs read the design as one
flat module, so the bound checks attach to nothing there and catch no mutant.

``make status-flags`` runs the bench's 12 runs with the checks at 1 ns, and
``ring_regs`` at 1.005 and 1.2 ns::

    status-flags: all 14 runs passed, single seen met a clear 2 times, double seen 0 times

The cycles in which an error meets a clear, per flag (single / double):

============================  ======  ========  ========  ======
Runs                          1 ns    0.909 ns  1.005 ns  1.2 ns
============================  ======  ========  ========  ======
The bench's 12 runs           0 / 0   0 / 0     not run   not run
``ring_regs``                 0 / 0   0 / 0     1 / 0     1 / 0
============================  ======  ========  ========  ======

The clear sweep of ``ring_regs`` steps the error three cycles at a time and
jumps over the clear's cycle at 1 ns; 18 of 61 periods from 0.950 to 1.250 ns
reach it. No run reaches it for double seen at any period from 0.8 to 1.5 ns.

The proofs
----------

``make status-flags-proof`` proves the same assertions by k-induction with
SymbiYosys: single seen and the formation of the queue manager's clear on
``oq_buffer_registers`` (5 assertions, 1.4 s), and double seen on
``oq_queue_manager`` with the pointer memory cut free (4 assertions, 2.2 s).
The formal reader takes neither ``$sampled`` nor ``|=>``, so the checks are
clocked immediate assertions on the last cycle's error, clear and flag, which
both the simulator and the proof read.

Failing cases
-------------

==================================  ==============  ======================================  ====
Copy of the RTL                     Check           Failed on                               Step
==================================  ==============  ======================================  ====
single seen: the clear wins         proof           ``error_wins`` of single seen           3
single seen: the clear wins         bench, 1.005    "single seen cleared in the cycle of    --
                                    and 1.2 ns      an error", alone
double seen: the clear wins         proof           ``error_wins`` of double seen           3
double seen cleared from bit 1      proof           ``double_clear_formed``                 2
==================================  ==============  ======================================  ====

Without the patch, ``status-flags-case`` itself failed ("2 runs not as
expected"), and the proof cases failed on a missing proof, a missing patch and
a wrong expected assertion. On the unchanged RTL the locked bench passes the
first copy at every period tried, which is the weakness that these checks
answer.

Open
----

The proofs cover each module alone, so the wiring of the clear and of the
error pulses through the ring node and the top is covered only by the bench.
Double seen's rule is judged by the proof alone. The checks start after the
first reset.
