Clock gating of release 1.1
===========================

Release 1.1 gates the clocks of the six macros' ports and of the skids' data
registers (specification, section Clock gating). Runs G1 to G4 decided how the
gates enter the clock trees. G1 and G2 were judged at the clock tree stage and
went no further. G3 and G4 were routed, and their sign-off checks were run
alone (``signoff run --only``). Release 1.0's figures come from run S5.

G1: the tree builder through the uncopied gates
-----------------------------------------------

The first tree was built by the tree builder through the 20 skid gates of the
RTL, with its own gate copying allowed and the controllers' gates held. It
copied none of them. Each ``ICGx1`` was fed from a buffer near the root and
drove one buffer, under which a whole subtree of 273 flops was built, and the
rest of the tree was balanced against those branches::

    [INFO CTS-0102]  Path depth 11 - 16
    [INFO CTS-0901]  Latency 420.0 - 442.2 ps, skew 22.2 ps, largest slew at a register 39.4 ps, wire 19682 um

Release 1.0 had a depth of 8 to 11 and 308.1 to 317.5 ps at this step. The
run was stopped in the repair that follows the tree.

G2: gate copies by the group's own registers
--------------------------------------------

The skid flops lie bit by bit, so a cluster of nearby flops holds all five
gate groups of its lane. The gates are therefore copied before the tree is
built: each group is halved across the longer side of its registers' box down
to parts of at most 28 (17 at a depth of 4), and each part gets an ``ICGx4``
copy at its centre, 320 gates in all. The tree builder then balanced the
copies as leaves::

    [INFO CTS-0102]  Path depth 8 - 11
    [INFO CTS-0901]  Latency 306.0 - 325.4 ps, skew 19.4 ps, largest slew at a register 46.9 ps, wire 18120 um

A gated skid flop was then clocked about 40 ps after its copy's clock pin, as
a flop under a leaf buffer is. The memory gates, still the ``ICGx1`` of the
RTL, took 190 to 200 ps to drive a macro's 25 fF clock pin, and the own clock
measurement of the tree (placement parasitics) failed::

    clock measure: FAIL: fabric_clk insertion 465.5 ps, at most 350
    clock measure: FAIL: buffer_clk insertion 482.8 ps, at most 350

G3: memory gates sized up
-------------------------

Each memory gate is sized to ``ICGx8DC`` when it is hung on the tree. The
size was chosen on G2's tree, where the memory gates swapped to ``ICGx4``,
``ICGx5p33DC`` and ``ICGx8DC`` put the macro pins at 348 to 372, 336 to 363
and 329 to 356 ps (placement parasitics). Built with it, G3's tree passed the
measurement with 332.0 / 342.8 ps of insertion and 26.0 / 24.2 ps of skew (fabric /
buffer; release 1.0 gave 344.2 / 341.7 ps at the same stage). The routed
layout gave 332.7 / 324.0 ps and 29.0 / 21.4 ps, and the sign-off checks
run alone gave 57.07 mW, setup +46.5 ps and hold +6.0 ps. Two checks failed::

    ERROR rtl          read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    FAIL  electrical   slew/func/SS: 46 pins over; worst scan_enable_0_56_buffer/A 0.4226 ns (at most 0.32)

The skid entries, each on a gated clock of its own, were read as one memory
with four write clocks, which the rtl check could not map. They are now one
packed array of registers. The copies' test enables were all on the scan_en
port's own net, next to the roots of the scan_en tree, and 330 gate pins over
the whole die slowed every edge below them. Each copy now takes its test
enable from the scan_en leaf of its first register, and each memory gate from
that of the scan flop nearest to its pin.

G4: the layout of release 1.1
-----------------------------

G4 is the layout of the flow at commit ddb2cad on the RTL of c17ce40, which a
clean checkout builds again. Its sign-off checks run alone (rtl, equiv,
electrical, slack, power) passed, and so did every own check on the routed
layout: scan shift 16 of 16, four-state reset 10 of 10, SLVT 0%, floorplan and
scan 47 of 47, shift-mode hold cuts 3 of 3, controller simulation 97 of 97,
random start 8 of 8. The global route left 338 gcell edges over the adjusted
capacity (252 in F7), all with free tracks, and the router ended clean. The
routed block has 54,393 cells, 706 more than release 1.0, of which 336 are
clock gates.

=======================================  ================  ================
Figure                                   Release 1.0 (S5)  G4
=======================================  ================  ================
Insertion, fabric / buffer, SS           335.8 / 327.0 ps  327.5 / 307.2 ps
Skew, fabric / buffer, SS                34.7 / 44.1 ps    22.7 / 28.5 ps
Clock gates                              6                 336
Clock tree buffers                       363               672 (in G3)
Cells after routing                      53,687            54,393
=======================================  ================  ================

Worst paths of each clock in release 1.0 (sign-off run S5):

.. Generated by scripts/worst_paths.py from run S5 (release 1.0). Do not edit.

=====  ==========  ==========  ============  ==========================================================  ===========================================================
Check  Path group  Slack (ps)  Mode, corner  Startpoint                                                  Endpoint
=====  ==========  ==========  ============  ==========================================================  ===========================================================
hold   buffer_clk  +10.9       capture, FF   u_drain.assembly_data_q[227]$_DFFE_PP_                      u_drain.output_data_q[227]$_DFFE_PP_
hold   fabric_clk  +10.2       capture, FF   lane3_data[113]                                             u_skid3.input_data[113]$_DFF_P_
hold   ring_clk    +14.1       func, FF      ring_in_data[27]                                            u_ring_node.ring_out_data[27]$_DFF_P_
hold   scan_clk    +7.5        capture, FF   ring_in_data[27]                                            u_ring_node.ring_out_data[27]$_DFF_P_
setup  buffer_clk  +37.7       capture, SS   u_ring_node.u_buffer_registers.enqueued[5][2]$_SDFFE_PP0P_  u_ring_node.u_buffer_registers.enqueued[5][31]$_SDFFE_PP0P_
setup  fabric_clk  +100.5      capture, SS   lane2_data[126]                                             u_skid2.input_data[126]$_DFF_P_
setup  path delay  +114.7      capture, SS   buffer_rst_n                                                u_cell_queue.cell_header[12]$_DFF_P_
setup  ring_clk    +1208.5     func, SS      ring_in_addr[8]                                             u_ring_node.state[1]$_DFFE_PP_
setup  scan_clk    +4030.5     shift, SS     ring_in_addr[8]                                             u_ring_node.state[1]$_DFFE_PP_
=====  ==========  ==========  ============  ==========================================================  ===========================================================

.. End of the table generated by scripts/worst_paths.py.

Worst paths of each clock in G4 (sign-off checks run alone):

.. Generated by scripts/worst_paths.py from run G4. Do not edit.

=====  ==========  ==========  ============  =========================================  =========================================================
Check  Path group  Slack (ps)  Mode, corner  Startpoint                                 Endpoint
=====  ==========  ==========  ============  =========================================  =========================================================
hold   buffer_clk  +13.2       capture, FF   u_free_list.write_address_q[6]$_SDFF_PP0_  u_free_list.read_address_q[6]$_SDFF_PP0_
hold   fabric_clk  +3.4        capture, FF   lane1_data[118]                            u_skid1.input_data[118]$_DFF_P_
hold   ring_clk    +10.1       func, FF      ring_in_data[23]                           u_ring_node.ring_out_data[23]$_DFF_P_
hold   scan_clk    +5.1        capture, FF   ring_in_data[23]                           u_ring_node.ring_out_data[23]$_DFF_P_
setup  buffer_clk  +45.8       capture, SS   u_drain.assembly_header_q[0]$_DFFE_PP_     u_free_list.free_count_q[11]$_SDFF_PP1_
setup  fabric_clk  +87.9       capture, SS   u_write_arb.candidate_slot[1]$_DFFE_PP_    u_write_arb.candidate_slot[2]$_DFFE_PP_
setup  path delay  +98.9       capture, SS   buffer_rst_n                               u_ring_node.u_buffer_registers.read_data[10]$_SDFFE_PP0P_
setup  ring_clk    +1339.9     func, SS      ring_in_addr[9]                            u_ring_node.pending_data[24]$_DFFE_PP_
setup  scan_clk    +4061.1     shift, SS     ring_in_addr[9]                            u_ring_node.pending_data[24]$_DFFE_PP_
=====  ==========  ==========  ============  =========================================  =========================================================

.. End of the table generated by scripts/worst_paths.py.

Setup improved in the buffer domain and stays wide in the fabric domain. The
fabric hold margin shrank from +10.2 to +3.4 ps, at the same kind of path:
a lane input straight into its skid input register, in capture at FF. The
input register is now clocked through its gate copy at 195.9 ps, 26.5 ps
after the clock that the port budget is referred to (169.4 ps), and two hold
buffers on the input leave 3.4 ps::

    17   10.5841    0.0191    0.0210    0.1942 ^ u_skid1.u_input_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
                    0.0196    0.0017    0.1959 ^ u_skid1.input_data[118]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                        0.0034   slack (MET)

The flow's hold repair keeps 5 ps by its own estimate, which sign-off reads
1.6 ps lower here. The margin is positive in every mode and corner.

The power split of G4 and of the release run is in the record of the
release (run S7).
