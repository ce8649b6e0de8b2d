Clock tree buffers in SLVT
==========================

The project's clock measurement on run H5 failed at both grades::

    clock measure: fabric_clk: 7624 sinks, 7624 timed; controller output at 127.1 ps
      earliest   333.6 ps  u_skid3.entry[731]$_DFFE_PP_/CLK
      mean       343.6 ps
      latest     357.9 ps  u_skid0.entry[159]$_DFFE_PP_/CLK
    clock measure: FAIL: fabric_clk insertion 357.9 ps, at most 350

The latest sink's clock passes the pin's two buffers and the controller
(127.1 ps), four levels of the tree (167.4 ps), a copy of the skid's entry
gate (26.5 ps) and the root buffer of the gate's own net (31.8 ps). Every
level is an LVT buffer, and the whole tree is late, not one branch: H4, the
same flow before the scan-enable change, had 342.6 ps, and release 2.1 had
331.3 ps. The specification allows SLVT for the clock buffers when an LVT
tree misses the insertion budget.

``flow/cts.tcl`` now swaps every buffer that the tree builder placed
(``clkbuf_*``) for its SLVT twin of the same footprint right after the tree
is built, the flow reads the SLVT libraries, and repair is barred from SLVT
(commit 5f1e8d1). Run H6 is the flow from synthesis at that commit in a
folder of its own, at eight threads. Placement up to the tree is H5's byte for
byte.

================================  ==============  ==============
Figure (flow and own checks)      H5              H6
================================  ==============  ==============
fabric_clk insertion, SS, ps      357.9           314.8
fabric_clk skew, ps               24.3            23.5
buffer_clk insertion, SS, ps      300.9           265.4
buffer_clk skew, ps               22.3            21.4
Setup fabric / buffer, SS, ps     +91.2 / +46.4   +72.6 / +27.4
Hold, all flow groups, ps         +6.6            +10.1
Router violations                 0               0
Cells without fill                56,324          56,117
SLVT cells                        0               629 (1.1%)
Coverage fabric / buffer / ring   40.4 / 36.9     40.4 / 36.9
(um)                              / 16.9          / 16.9
================================  ==============  ==============

The earlier tree shortens the launch side of every path as well as the
capture side, and the buffer domain's worst setup path (a deficit update)
came out at +27.4 ps against H5's +46.4 ps. H6 is the release layout.
