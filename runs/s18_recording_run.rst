Recording run of release 2.1
============================

Run S18 is ``make signoff SIGNOFF_ARGS=--record THREADS=8`` at commit 40a714f,
in the working build: release 2.0 from ``rtl/`` (the base of run X1, which
make kept), the patched sources and their synthesis, the change, its views and
picture, the project's 12 own checks on ``build/achinsk_oq_eco`` and the whole
sign-off run of ``signoff/achinsk_oq_eco.toml`` with the views' read-back
beside it. Every own check passed, and the sign-off run ended::

    PASS  frozen       18 of 18 items passed
    PASS  slack        63 of 63 items passed
    PASS  goals        9 of 9 items passed
    FAIL  exceptions   2 of 3 items passed, 4112 s
            fail reasons: 2 of 38 exceptions have no reason (a comment of three words or more right above or after it, or -comment): set_max_delay at constraints/crossings.sdc:37, set_false_path at constraints/crossings.sdc:79
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL achinsk_oq_eco (not signed off): 29 passed; failed: exceptions; not applicable: antenna, levels, faults, record

The crossing constraints were changed in the checkout while the run went on
(run X1, section Constraints on the base). The timer had read the old file,
whose lines 37 and 79 are the bound of the held-request crossing and the last
hold cut of shift, each with its comment above it, but the check looked for
the reasons at those line numbers in the new file, where line 37 is the
``if`` of that bound and line 79 a blank line. The trial run S17 passed the
same check with the same constraints as S18's timer read. S18 is therefore
not the recording run of the release. Its other checks passed, and its
figures are those of S17 to the last digit.

The clean-checkout run that follows it records again with ``--record`` from
the commit that carries S18's figures, and a change of a figure shows there as
a change of ``runs/signoff.csv``.

Worst path of each clock
------------------------

Sign-off's worst slack over the three modes (setup at SS, hold at FF), in ps,
from ``scripts/worst_paths.py`` on S17, whose timing S18 repeated:

==========  =======  ==========================================================
Clock       Slack    Path
==========  =======  ==========================================================
fabric_clk  +88.2    setup: ``lane_beats[2][5]`` to ``lane_beats[2][31]``
buffer_clk  +40.8    setup: ``enqueued[3][2]`` to ``enqueued[3][31]``, the ring
                     node's buffer-domain enqueue counter
ring_clk    +1356.5  setup: ``ring_in_addr[9]`` to ``pending_addr[7]``
scan_clk    +4099.9  setup, shift: ``ring_in_addr[9]`` to ``pending_addr[7]``
fabric_clk  +6.6     hold, func and capture: ``lane2_data[132]`` to
                     ``u_skid2.input_data[132]``
buffer_clk  +12.2    hold: ``second_header_q[6][4]`` to ``second_header_q[7][8]``
ring_clk    +16.5    hold: ``ring_in_addr[11]`` to ``ring_out_addr[11]``
scan_clk    +9.0     hold, shift: ``fb_write_data[81]`` to ``u_skid2.entry[4]``
==========  =======  ==========================================================

The reset port's budget is now the worst path of shift and the worst of the
path delay group: ``buffer_rst_n`` to ``read_data[1]``, +96.2 ps in capture and
shift at SS (2.0: +128.7 ps in shift, into ``cell_slot[1]``). It runs through
the change's NAND2 and OAI21, and the reset inverter that they join drives two
more loads, so ``read_data[8]`` lost margin on the same inverter too
(+115.3 ps).

Against release 2.0
-------------------

=========================================  ================  ================
Figure                                     2.0 (S14)         2.1 (S17, S18)
=========================================  ================  ================
Worst setup, func and capture (ps)         +41.1             +40.8
Worst setup, shift (ps)                    +128.7            +96.2
Worst hold, func and capture (ps)          +6.6              +6.6
Worst hold, shift (ps)                     +9.0              +9.0
Insertion fabric / buffer, SS (ps)         331.3 / 318.5     331.3 / 318.5
Skew fabric / buffer, SS (ps)              38.4 / 18.8       38.4 / 18.7
Power at the workload, SS (mW)             56.76             56.76
Synthesized cells (patched RTL in 2.1)     38,726            38,773
Timed endpoints                            69,637            69,645
Excepted endpoints                         9,061             9,079
Wire length (um)                           392,476           392,726
Spare coverage, buffer (um)                55.5              55.5
=========================================  ================  ================

The own checks gave: scan shift 16 of 16 chains (chain 12 of 633 flops,
inverted, 381 bits compared), four-state reset 10 of 10, clock measurement
6 of 6, SLVT 0 of 50,093 cells, floorplan and scan 48 of 48 (89 unused spare
flops outside the chains, the used one in chain 12), shift-mode hold cuts
4 of 4, controller simulation 97 of 97, random start 8 of 8 seeds on the
patched bench, spare coverage 6 of 6 (48.5, 55.5 and 28.7 um on the unused
spare flops, the used flop left out), and the read-back of 3 SDC, the LEF,
the GDS, 3 Liberty views and the spare inventory. Each case (views, spare
coverage) failed as expected.
