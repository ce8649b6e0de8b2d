Scan-enable tree driven harder
==============================

The recording runs U1 (grade 1000) and U2 (grade 1100) on the layout of run
H4 failed sign-off's electrical check, with every other check that had ended
passing (slack 63 of 63 at both grades)::

    FAIL  electrical   16 of 19 items passed
        fail slew/func/SS: 15 pins over; worst scan_enable_0_101_buffer/A 0.3402 ns (at most 0.32), scan_enable_0_102_buffer/A 0.34 ns (at most 0.32)

The same 15 pins failed in all three modes at SS. They are the inputs of 15
of the 32 leaf buffers of the scan-enable tree that one upper buffer,
``scan_enable_1_4_buffer``, drives: a BUFx4f at (55.2, 127.7) um whose loads
reach down to y = 28 um. The scan stitch builds that tree and marks it
dont_touch, so timing repair leaves it alone, and the flow's own extraction
had not shown the slew.

The fix is at the cause: ``flow/scan_stitch.tcl`` now builds the upper levels
of the tree from BUFx12f and keeps BUFx4f at the leaves (commit 86de8e9). Run H5 is the flow from synthesis at that commit, in a folder of
its own at eight threads, and ``signoff run --only electrical`` on it found
no pin over a limit (see below).

================================  ==============  ==============
Figure (flow, extracted)          H4              H5
================================  ==============  ==============
Setup fabric / buffer, SS, ps     +50.0 / +32.1   +91.2 / +46.4
Hold, all flow groups, ps         +7.1            +6.6
Shift setup fabric / buffer, ps   +289.6 / +486.4 +212.4 / +415.7
Router violations                 0               0
Cells without fill                55,231          56,324
Of them buffers                   19,965          21,038
Hold buffers at the tree stage    3,586           4,184
Coverage fabric / buffer / ring   39.6 / 36.7     40.4 / 36.9
(um)                              / 15.7          / 16.9
================================  ==============  ==============

The placement differs from the scan stitch onwards, since the stitch runs
inside global placement. H5 ended with 1,093 more cells, almost all buffers:
458 more at placement and 598 more hold buffers at the tree stage. Where
they went was not traced.

The own checks on H5 then failed the clock measurement at both grades::

    clock measure: FAIL: fabric_clk insertion 357.9 ps, at most 350

with the whole fabric tree late (earliest 333.6 ps, mean 343.6 ps) against
342.6 ps on H4, so H5 did not become the release layout (run record H6).
