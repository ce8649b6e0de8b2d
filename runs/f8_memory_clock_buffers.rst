Memory clock buffers
====================

Run S4 left one sign-off item open: the clock-pin slew at TT, 86.6 ps on 23
register pins against 60 ps (record ``s4_recording_run``). Every slow pin was
on a leaf that also took a memory clock pin after the tree had been built, and
two of those pins lay 46 um and more from their leaf's buffer. The flow chose
each pin's leaf by the register nearest to the pin, and the buffer domain,
whose registers are mostly east of the logic column, has few leaves near the
front-buffer banks' read clocks.

Run F8 (commit ec595bb) keeps the leaves as the tree builder made them. After
the tree, each of the ten memory clock pins gets a BUFx4 of its own, placed
at the pin and fed from the net that feeds the leaf buffer nearest to the pin,
so that the pin is clocked at the leaves' level. The branch wire to the new
buffer lies on that upper tree net, which a BUFx12 drives. The flow reported
the feeding leaf buffers 2.7 to 66.3 um from their pins::

    cts: u_front_buffer.u_bank1.u_macro/rclk on clkbuf_u_front_buffer_u_bank1_u_macro_rclk, fed beside clkbuf_leaf_14__11248_ from 60.0 um away
    cts: u_front_buffer.u_bank2.u_macro/rclk on clkbuf_u_front_buffer_u_bank2_u_macro_rclk, fed beside clkbuf_leaf_52__11248_ from 66.3 um away
    cts: u_queue_mgr.u_link_ram.u_macro/clk on clkbuf_u_queue_mgr_u_link_ram_u_macro_clk, fed beside clkbuf_leaf_26__11248_ from 2.7 um away

The slew was judged in a timing session on the routed layout with the flow's
extraction and the TT views in functional mode. That session reads 85.3 ps at
``u_drain.assembly_header_q[1]`` on F7, within 1.4 ps of sign-off's 86.6 ps.
On F8 it reads 31.8 ps as the worst register clock pin
(``u_skid2.input_data[59]``). The controllers' own clock-gate inputs, which
are not register pins, read 130 to 145 ps there as before.

=========================================  ==============  ==============
Figure (flow, extracted)                   F7              F8
=========================================  ==============  ==============
Worst register clock-pin slew, TT          85.3 ps         31.8 ps
Setup, fabric / buffer, SS                 +81.0 / +30.1   +99.3 / +32.2
Hold, fabric / buffer, FF                  +11.6 / +10.7   +10.9 / +11.5
Hold, capture, scan_clk, FF                +6.9            +7.8
Insertion, fabric / buffer, SS (own)       325.6 / 327.7   335.8 / 327.0
Skew, fabric / buffer, SS (own)            24.7 / 45.6     34.7 / 44.1
Cells without fill                         54,087          53,687
Router violations                          0               0
=========================================  ==============  ==============

The fabric domain's insertion rises by 10.2 ps, to 14.2 ps under its 350 ps
limit, because its latest sink is still bank 1's write clock, which now comes
through its own buffer and the branch wire to it. The floorplan and scan
target check passes 47 of 47 on the routed DEF.

The five worst paths per clock on F8, from the flow's extracted analysis
(setup at SS, hold at FF, functional mode), in ps:

==============  ===============================================  ===================================  ======
Clock           Start                                            End                                  Slack
==============  ===============================================  ===================================  ======
buffer_clk      ``u_ring_node.u_buffer_registers.enqueued[5][2]``  ``enqueued[5][31]``                +32.2
buffer_clk      ``enqueued[1][1]``                               ``enqueued[1][31]``                  +34.6
buffer_clk      ``enqueued[3][0]``                               ``enqueued[3][31]``                  +42.9
buffer_clk      ``enqueued[6][2]``                               ``enqueued[6][31]``                  +47.1
buffer_clk      ``dequeued[6][0]``                               ``dequeued[6][31]``                  +48.0
fabric_clk      ``lane2_data[53]``                               ``u_skid2.input_data[53]``           +99.3
fabric_clk      ``lane2_data[126]``                              ``u_skid2.input_data[126]``          +100.7
fabric_clk      ``lane2_data[52]``                               ``u_skid2.input_data[52]``           +101.3
fabric_clk      ``lane2_data[38]``                               ``u_skid2.input_data[38]``           +101.7
fabric_clk      ``lane2_data[26]``                               ``u_skid2.input_data[26]``           +102.8
ring_clk        ``ring_in_addr[8]``                              ``u_ring_node.state[1]``             +1196.5
buffer_clk      ``u_drain.assembly_data_q[227]`` (hold)          ``u_drain.output_data_q[227]``       +11.5
buffer_clk      ``u_drain.assembly_data_q[473]`` (hold)          ``u_drain.assembly_data_q[217]``     +11.6
buffer_clk      ``u_drain.assembly_data_q[478]`` (hold)          ``u_drain.assembly_data_q[219]``     +11.8
buffer_clk      ``u_free_list.raw_q[3]`` (hold)                  ``u_free_list.raw_q[1]``             +12.3
buffer_clk      ``u_drain.output_data_q[493]`` (hold)            ``u_drain.assembly_data_q[241]``     +12.8
fabric_clk      ``u_write_arb.fb_write_data[167]`` (hold)        ``u_write_arb.fb_write_data[165]``   +10.9
fabric_clk      ``lane3_data[224]`` (hold)                       ``u_skid3.input_data[224]``          +11.4
fabric_clk      ``lane2_data[134]`` (hold)                       ``u_skid2.input_data[134]``          +11.6
fabric_clk      ``lane3_data[113]`` (hold)                       ``u_skid3.input_data[113]``          +11.7
fabric_clk      ``u_skid3.entry[1][0]`` (hold)                   ``u_skid3.entry[1][22]``             +11.8
ring_clk        ``ring_in_data[27]`` (hold)                      ``u_ring_node.pending_data[27]``     +14.3
==============  ===============================================  ===================================  ======

The buffer domain's setup is set by the increment of the 32-bit ENQUEUED and
DEQUEUED counters, the fabric domain's by the lane inputs under their 400 ps
budget, and hold in both by scan shift paths and lane inputs that hold repair
has padded. F8 reused F7's placement, which was built with 4 threads, and ran
the later stages with 8. For F7 a clean build with 8 threads throughout gave
the same DEF at every stage, so a clean checkout builds this layout again.
