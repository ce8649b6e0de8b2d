Scheduler, error injection and ring banks mended
=================================================

Release 3.0 had four defects of the rules in the specification and the
interface specification. Commit a935862 mends them,
commit 778f366 adds a rule test for each to ``tb/oq_rules_tb.sv``, and run J1
lays the block out again from a clean checkout, judged by run S24.

Defects and mends
-----------------

Mask mix. The read cycle registered the eligible classes from that cycle's
active set, and the write cycle granted from that set masked again with its
own CLASS_ENABLE. A write of CLASS_ENABLE from 0x48 to 0x60 taken in a read
cycle, with the pointer at class 3, granted class 6, which only the unwritten
mask 0x40 gives. The grant now comes from the read cycle's set alone.

Lost arm. The pulses that tell the register bank an armed injection was made
were registered in the queue manager and the free list, so an ERROR_INJECT
write with arm 1 taken in the cycle of the injection had its arm cleared one
cycle later. The pulses now reach the bank in the cycle of the injection.

Held data. Both banks loaded ``read_data`` with 0 in every cycle of their
domain's reset, so a reset after the acknowledge changed the data that the
ring node was about to sample across a crossing with no hold check. The banks
now clear it only together with an acknowledge.

Request in reset. In reset both banks acknowledged every request without
making it, so a QUANTUM4 write of 0x30EB sent while ``buffer_rst_n`` was held
low was acknowledged and lost (QUANTUM4 read 256). The ring node now brings
both target domains' resets into the ring clock through two-flop
synchronizers (``u_ring_node.u_buffer_reset_sync`` and
``u_fabric_reset_sync``, with their crossing constraints and ``[[crossing]]``
entry) and launches a request only while its target domain is out of reset.

Tests
-----

``make rules-bench`` runs the four rule tests at 1.0 and 0.909 ns.

====================  ================================  ==============
Test                  RTL of 4ef3c27 (before)           a935862
====================  ================================  ==============
mask_change           FAIL, 12 and 12 grants            PASS
inject_rearm          FAIL, 20 and 30 failures          PASS
read_data_hold        FAIL, 102 and 101 failures        PASS
request_in_reset      FAIL, 27 and 27 failures          PASS
====================  ================================  ==============

Each test failed on its own rule alone. ``make rules-bench-case`` restores
each defect into the mended RTL and passes because each case fails its own
test at both periods.

A fifth test, response_timing (commit 87a6abd), judges packet timing rules 5
and 6 at the ports over 400 requests out of reset and 729 reset trials. On an
idle ring the responses came 4 ring cycles before the rule 5 bound (t + 6 to
t + 7) and 7 before the rule 6 bound (r + 6 to r + 7), at both periods and in
both domains. Its case, a node that waits 8 more ring cycles after the reset
ends, fails it at r + 15.

Two earlier cases moved with the RTL. The bench case's fault, a node that
reloads its held response, now takes the held value again, because read data
changes only with an acknowledge, and the ``buffer_reset`` run no longer
fails on it. It is now a node that clears its held read response during a
buffer reset, which that run catches on the held response alone. Sign-off's
draw keeps the old fault as mutant 105, which survives (specification,
section Mutants that no test catches). The random-start case was rebased, and
its expectation adds the scheduler's changed check.

Layout J1 and sign-off S24
--------------------------

S24 is ``make signoff SIGNOFF_ARGS=--record`` at a935862 from a clean clone
into an empty build folder, at both grades side by side. It took 51 minutes
(13:41 to 14:32). Synthesis gave 38,669 cells (38,678 before), and the flow
closed grade 1100 with no setup or hold miss in its own analysis, global
route with no edge short of tracks, and no router violation. The routed DEF
has SHA-256 ``9e6a6485...c738b013``. S24 ended::

    SIGNOFF FAIL achinsk_oq (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF FAIL achinsk_oq_1100 (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The ``rebuilt`` check failed as expected: the committed spare inventory was
that of the release 3.0 layout, and every spare moved with the new placement.
Commit b839a27 commits the new inventory, the picture and the recorded
figures. Every own check passed at both grades, the clock measurement with
its derates included (run record ``c2_clock_derates``).

======================================  =====================  =====================
Figure                                  Release 3.0 (S21)      J1 (S24)
======================================  =====================  =====================
Setup slack, grade 1000 / 1100          +78.9 / +34.1 ps       +58.3 / +54.4 ps
Hold slack, worst of all modes          +9.5 ps                +7.8 ps
Shift setup, SS                         +127.3 ps              +122.0 ps
Power at the workload, 1000 / 1100      58.12 / 60.58 mW       57.82 / 60.27 mW
IR drop, VSS and VDD (grade 1000)       1.52%, 1.02%           1.58%, 1.02%
Clock-pin slew, TT                      32.4 ps                29.7 ps
Standard cells without fill             56,117                 55,355
SLVT cells                              629                    533
Cell area                               7,987.5 um2            7,911.4 um2
Wire length                             394,733 um             390,870 um
Coverage, lines and branches            100%, 100%             99.57%, 99.69%
Mutants, all and control                28 of 30, 19 of 20     28 of 30, 18 of 20
======================================  =====================  =====================

Not covered or not checked
--------------------------

- Coverage lost three lines and one branch: the fabric bank's reset branch
  for an access (``oq_fabric_registers.sv`` lines 38 to 40). Since the mend a
  LANE_BEATS request reaches that branch only when it is launched in the few
  ring cycles before the node sees a fabric reset, which no locked bench run
  does.
- Mutant 105 (``done`` without its state term) survives. It is argued from
  the RTL to be unobservable at the ports, and was not proved equivalent.
- The locked bench fails a response that is later than 11 ring cycles after
  the take-off. That check does not allow for a request held while its target
  domain is in reset (packet timing rule 6). No locked bench run sends a
  request into a held reset long enough to meet it, so it passed at both
  grades in S24.

Release run S25
---------------

S25 is ``make signoff SIGNOFF_ARGS=--release`` at commit 87a6abd (the rule
bench with its fifth test, over b839a27's recorded figures and inventory),
from a clean clone into an empty build folder, in 47 minutes (15:46 to
16:33). The routed DEF equalled S24's byte for byte. It ended::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    signoff: grade 1000: SIGNOFF PASS achinsk_oq: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: grade 1100: SIGNOFF PASS achinsk_oq_1100: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: grades 1000 1100 passed, each with its sign-off run and own checks

Every own check passed, the rule tests among them (``rules-bench: all 10 runs
passed``), and every figure equalled S24's.

Worst path of each clock in S24 and S25, from ``scripts/worst_paths.py`` (ps,
setup at SS, hold at FF, worst of the three modes):

==========  ===============  ===============  ======
Clock       Setup, 1000      Setup, 1100      Hold
==========  ===============  ===============  ======
fabric_clk  +58.3            +58.3            +7.8
buffer_clk  +145.4           +54.4            +9.1
ring_clk    +1317.2          +1317.2          +14.2
scan_clk    +4054.2          +4054.2          +7.8
==========  ===============  ===============  ======

The worst ``fabric_clk`` setup path is the input ``lane0_valid`` into
``u_skid0.next_beat``, and the worst ``buffer_clk`` path at grade 1100 a
deficit update from QUANTUM1 (``u_scheduler.deficit_q[1][16]``).
