Clean-checkout sign-off of release 3.0
======================================

Run S21 is ``make signoff SIGNOFF_ARGS=--record`` at commit 5f1e8d1, from a
clean clone into an empty build folder, beside the locked copy of the
specification, so the lock check ran. It built the block once (synthesis, the
flow closed at grade 1100, the GDS, every view and the pictures) and then
judged it at both grades side by side: the project's own checks, the
clock measurement and the controller simulation at each grade's period, and
the whole sign-off run of ``signoff/achinsk_oq.toml`` (grade 1000) and
``signoff/achinsk_oq_1100.toml`` (grade 1100) at ``-j 7`` each, with the views'
read-back beside them. It ended::

    signoff: grade 1000: SIGNOFF PASS achinsk_oq: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: grade 1100: SIGNOFF PASS achinsk_oq_1100: 29 passed; not applicable: frozen, antenna, levels, faults, record
    signoff: grades 1000 1100 passed, each with its sign-off run and own checks

The routed DEF was that of run H6 byte for byte (SHA-256 ``48aa9380...``
``f5b19``). The record check has nothing to judge in a recording run; the
figures that it wrote are committed in ``runs/signoff.csv`` (commit e9f6b0b,
which also drops the rows of release 2.1's configuration).

Own checks
----------

Every own check passed: scan shift 16 of 16, four-state reset 10 of 10, SLVT
share 1 of 1 (629 of 51,469 placed cells, 1.2%), floorplan and scan 48 of 48
(53.8% utilization at the floorplan), shift cuts 4 of 4, random start 8 of 8
seeds, spare coverage 6 of 6 (40.4, 36.9 and 16.9 um), the STATUS flag
checks (14 bench runs, single seen met a clear twice) and their two proofs,
the views' read-back with its case, the spare coverage case, and at each
grade the clock measurement (6 of 6: insertion 314.8 and 265.4 ps, skew 23.5
and 21.4 ps for fabric_clk and buffer_clk) and the controller simulation (97
of 97; at grade 1100 the buffer domain's capture pulses are 454 ps high, and
no runt pulse enters or leaves shift).

Figures
-------

===================================  ===============  ===============
Figure (sign-off)                    Grade 1000       Grade 1100
===================================  ===============  ===============
Setup slack, worst of all modes      +78.9 ps         +34.1 ps
Hold slack, worst of all modes       +9.5 ps          +9.5 ps
Shift setup, SS                      +127.3 ps        +127.3 ps
Power at the workload, SS            58.12 mW         60.58 mW
IR drop, VSS and VDD                 1.52%, 1.02%     1.58%, 1.06%
Clock-pin slew, TT                   32.4 ps          32.4 ps
Bench throughput in and out          256.0 Gb/s       281.9 Gb/s
Coverage, lines and branches         100%, 100%       100%, 100%
Mutants, all and control             28 of 30,        28 of 30,
                                     19 of 20         19 of 20
Gate simulation                      24 of 24         24 of 24
DRC, LVS, routing                    passed           passed
===================================  ===============  ===============

Grade 1100's power check notes that the workload runs ``buffer_clk`` at
0.908 ns while the mode signs it off at 0.909 ns.

The two tables below are written by ``scripts/worst_paths.py`` from S21's
timing reports.

Worst path per clock, grade 1000:

=====  ==========  ==========  ============  ========================================================  =======================================
Check  Path group  Slack (ps)  Mode, corner  Startpoint                                                Endpoint
=====  ==========  ==========  ============  ========================================================  =======================================
hold   buffer_clk  +11.5       capture, FF   rel_valid                                                 u_free_list.release_valid_q$_SDFF_PP0_
hold   fabric_clk  +12.2       capture, FF   u_skid0.entry[464]$_DFFE_PP_                              u_skid0.entry[191]$_DFFE_PP_
hold   ring_clk    +15.1       func, FF      ring_in_data[14]                                          u_ring_node.pending_data[14]$_DFFE_PP_
hold   scan_clk    +9.5        capture, FF   ring_in_data[14]                                          u_ring_node.pending_data[14]$_DFFE_PP_
setup  buffer_clk  +125.1      capture, SS   u_ring_node.u_buffer_registers.quantum[112]$_SDFFE_PP0P_  u_scheduler.deficit_q[7][16]$_SDFF_PP0_
setup  fabric_clk  +78.9       capture, SS   u_write_arb.candidate_valid$_DFF_P_                       u_skid1.entry[636]$_DFFE_PP_
setup  path delay  +127.3      capture, SS   buffer_rst_n                                              u_cell_queue.cell_header[10]$_DFF_P_
setup  ring_clk    +1231.6     func, SS      ring_in_addr[9]                                           u_ring_node.state[0]$_DFFE_PP_
setup  scan_clk    +3959.7     shift, SS     ring_in_addr[9]                                           u_ring_node.state[0]$_DFFE_PP_
=====  ==========  ==========  ============  ========================================================  =======================================


Worst path per clock, grade 1100:

=====  ==========  ==========  ============  ========================================================  ========================================================
Check  Path group  Slack (ps)  Mode, corner  Startpoint                                                Endpoint
=====  ==========  ==========  ============  ========================================================  ========================================================
hold   buffer_clk  +11.5       capture, FF   rel_valid                                                 u_free_list.release_valid_q$_SDFF_PP0_
hold   fabric_clk  +12.2       capture, FF   u_skid0.entry[464]$_DFFE_PP_                              u_skid0.entry[191]$_DFFE_PP_
hold   ring_clk    +15.1       func, FF      ring_in_data[14]                                          u_ring_node.pending_data[14]$_DFFE_PP_
hold   scan_clk    +9.5        capture, FF   ring_in_data[14]                                          u_ring_node.pending_data[14]$_DFFE_PP_
setup  buffer_clk  +34.1       capture, SS   u_ring_node.u_buffer_registers.quantum[112]$_SDFFE_PP0P_  u_scheduler.deficit_q[7][16]$_SDFF_PP0_
setup  fabric_clk  +78.9       capture, SS   u_write_arb.candidate_valid$_DFF_P_                       u_skid1.entry[636]$_DFFE_PP_
setup  path delay  +125.2      capture, SS   u_ring_node.held_offset[7]$_DFFE_PP_                      u_ring_node.u_buffer_registers.read_data[1]$_SDFFE_PP0P_
setup  ring_clk    +1231.6     func, SS      ring_in_addr[9]                                           u_ring_node.state[0]$_DFFE_PP_
setup  scan_clk    +3959.7     shift, SS     ring_in_addr[9]                                           u_ring_node.state[0]$_DFFE_PP_
=====  ==========  ==========  ============  ========================================================  ========================================================


The release candidate
---------------------

Commit e9f6b0b adds S21's figures to ``runs/signoff.csv``; its sources differ
from 5f1e8d1 in the comments of two flow scripts and in a report script. Run
H7, the flow at e9f6b0b in a folder of its own at eight threads, wrote the
routed DEF of S21 byte for byte (``48aa9380...f5b19``). CI (``.ci/run`` on a
clean clone of e9f6b0b with an empty HOME) ended ``ci: 8 passed, 0 failed``
in 19 minutes, beside run S22.

The release runs
----------------

Run S22 is ``signoff run signoff/achinsk_oq.toml --release -j 6`` and the
same for ``signoff/achinsk_oq_1100.toml``, side by side at e9f6b0b on S21's
build. Every check that ended passed at both grades: rebuilt, lock, size,
design, structure, placement, lvs, equiv, grid, crossings, rtl, parasitics,
electrical, corners, slack, macros, coverage, bench, routing, power, ir, drc,
gatesim and mutants. Both runs were stopped after 93 minutes in the clock
audit of capture mode at SS, so clocks, sdc, constrained, exceptions, goals
and record were not judged with the release bars, and S22 gave no verdict.

Run S23 is ``make signoff SIGNOFF_ARGS=--release`` at commit 73ccd4e, from a
clean clone into an empty build folder, at ``-j 7`` a grade. Its sources
differ from e9f6b0b only in the grade path report script, records and
documents, and the flow wrote the routed DEF of S21 again byte for byte
(``48aa9380...f5b19``). Both grades passed the release bars, with the record
check comparing the figures against ``runs/signoff.csv``, and every own check
passed (14 at grade 1000, the clock measurement and the controller simulation
at grade 1100). The whole run took 38 minutes, the capture-mode clock audit
23 minutes of it::

    signoff: grade 1000: SIGNOFF PASS achinsk_oq: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: grade 1100: SIGNOFF PASS achinsk_oq_1100: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: grades 1000 1100 passed, each with its sign-off run and own checks

Its figures equal S21's: setup +78.9 and +34.1 ps, hold +9.5 ps, 58.117 and
60.577 mW, 256.0 and 281.9 Gb/s.
