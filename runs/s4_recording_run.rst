Recording run on the 54% outline
================================

Run S4 is the whole sign-off run with ``--record`` on the layout of run F7
(RTL of commit de8ac30, flow of commit 1df94e0, checkout at 1df94e0). It
wrote ``runs/signoff.csv`` with all 18 figures, the nine that were missing
included. It took 62 minutes with 9 jobs, most of it in the clocks check.

::

    SIGNOFF FAIL achinsk_oq (not signed off): 27 passed; failed: record; open: clocks
    OPEN  clocks       24 of 27 items passed, 3713 s
            fail slew/func/TT: 86.613 ps (at most 60), u_drain.assembly_header_q[1]$_DFFE_PP_/CLK; 23 of 10913 pins over
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/listed: nothing fails under the pending row achinsk_oq:record:listed: remove the row
    figures: bench_enqueue_gbps=256 bench_dequeue_gbps=256 die_area_um2=26958 core_area_um2=26211
             cell_area_um2=7690.5 power_mw=74.345 setup_slack_ns=0.036158 hold_slack_ns=0.007215
             timed_endpoints=68575 exceptions=35 excepted_endpoints=8937 max_delays_ns=15.8

The record check failed only on its own pending row, which the recorded
figures made stale, and the row is now removed. Every other check passed:
lock, size, design, structure, placement, crossings, bench, lvs, coverage,
grid, parasitics, electrical, corners, equiv, slack (63 of 63), rtl,
routing, power, ir, macros, drc, gatesim (24 of 24), mutants, constrained,
exceptions, sdc and goals (the die-area goal of 26,960 um2 with 26,958).

Timing
------

Sign-off's worst slack per check over all three modes:

==========================  ===========  ===================================================================
Check, corner               Slack (ps)   Path
==========================  ===========  ===================================================================
Setup, SS                   +36.2        ``u_ring_node.u_buffer_registers.enqueued[5][2]`` to ``enqueued[5][31]``
Hold, FF                    +11.7        ``u_skid1.entry[1][207]`` to ``u_skid1.entry[2][207]`` (scan input)
Hold, TT                    +21.7        ``u_write_arb.cell_open[0]`` to ``u_skid1.entry[0][271]`` (scan input)
Output setup, SS            +181.7       ``u_skid3.lane_credit`` to ``lane3_credit``
Output hold, FF             +52.7        ``u_drain.output_data_q[3]`` to ``pm_wr_data[3]``
Recovery, SS                +608.6       ``fabric_rst_n`` to the front-path reset synchronizer
==========================  ===========  ===================================================================

The recorded hold figure (+7.2 ps) is the worst over every mode and corner,
which the capture mode's ring inputs on ``scan_clk`` give.

The five worst paths per clock, from the flow's extracted analysis of the same
layout (setup at SS, hold at FF, functional mode):

==============  =====================================================  ===================================  ======
Clock           Start                                                  End                                  Slack
==============  =====================================================  ===================================  ======
buffer_clk      ``u_ring_node.u_buffer_registers.enqueued[5][2]``      ``enqueued[5][31]``                  +30.1
buffer_clk      ``enqueued[1][1]``                                     ``enqueued[1][31]``                  +34.4
buffer_clk      ``enqueued[2][0]``                                     ``enqueued[2][31]``                  +36.3
buffer_clk      ``enqueued[3][0]``                                     ``enqueued[3][31]``                  +40.7
buffer_clk      ``enqueued[6][3]``                                     ``enqueued[6][31]``                  +48.0
fabric_clk      ``lane0_valid``                                        ``u_skid0.next_beat``                +81.0
fabric_clk      ``lane2_data[127]``                                    ``u_skid2.input_data[127]``          +82.9
fabric_clk      ``lane1_data[251]``                                    ``u_skid1.input_data[251]``          +84.5
fabric_clk      ``lane2_data[35]``                                     ``u_skid2.input_data[35]``           +85.8
fabric_clk      ``lane2_data[32]``                                     ``u_skid2.input_data[32]``           +86.0
ring_clk        ``ring_in_addr[8]``                                    ``u_ring_node.pending_data[19]``     +1229.3
buffer_clk      ``dq_ready`` (hold)                                    ``u_scheduler.dequeue_pulse_q``      +10.7
buffer_clk      ``u_free_list.raw_q[3]`` (hold)                        ``u_free_list.raw_q[1]``             +12.8
buffer_clk      ``u_drain.assembly_data_q[478]`` (hold)                ``u_drain.assembly_data_q[219]``     +13.2
fabric_clk      ``lane2_data[169]`` (hold)                             ``u_skid2.input_data[169]``          +11.6
fabric_clk      ``u_skid1.entry[1][207]`` (hold)                       ``u_skid1.entry[2][207]``            +11.8
fabric_clk      ``u_skid3.entry[2][157]`` (hold)                       ``u_skid2.entry[3][219]``            +12.0
ring_clk        ``ring_in_data[31]`` (hold)                            ``u_ring_node.pending_data[31]``     +13.4
==============  =====================================================  ===================================  ======

Setup in the buffer domain is set by the 32-bit ENQUEUED counters of the ring
node's buffer registers, whose increment carries through 30 bits in one
cycle. The fabric domain's worst setup paths are the lane inputs under their
400 ps budget, and its hold paths are the scan shift paths between skid
entries and the lane inputs, which hold repair has padded to about 12 ps.
Against run F6 (setup +29.6 ps, hold +6.0 ps in sign-off) no margin was lost.

Clock slew
----------

The clock-pin slew at TT is the one failing item: 86.6 ps at
``u_drain.assembly_header_q[1]``, 83.0 ps at ``u_drain.dropped_q``, 73.5 ps at
``u_queue_mgr.link_single_q`` and 64.1 to 64.9 ps at 20 registers of the ring
node's buffer-domain counters, against 60 ps. A session on sign-off's TT
parasitics shows the cause. Each of these registers sits on a leaf that also
took a memory clock pin after the tree was built. The leaf
``clkbuf_leaf_26__11248_`` (BUFx12 at 52.9, 196.8 um) drove 22 registers, the
link memory's clock and front-buffer bank 1's read clock, whose pin lies
about 46 um away; its own output slew was 61.2 ps. The leaf
``clkbuf_leaf_60__11248_`` drove bank 2's read clock across a similar
distance. The flow had chosen each pin's leaf by the register nearest to the
pin, but a leaf's registers can lie far from its buffer, and the buffer domain
has few registers near the banks. Driving those leaves with BUFx12 (run F6)
was not enough on this placement.

The fix (run F8) gives each memory clock pin a buffer of its own, placed at
the pin and fed from the same net as the leaf buffer nearest to the pin, so
that the pin is clocked at the leaves' level and no leaf carries a macro's
wire.

Other figures
-------------

Static IR drop 1.92% on VSS and 1.28% on VDD (at most 3%), worst at
front-buffer banks 1 and 2. Power 74.35 mW at the workload, SS. Port skew at
the port registers 4.2 ps on buffer_clk and 8.0 ps on fabric_clk at SS (at
most 50 and 40 ps).
