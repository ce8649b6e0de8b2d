First placement of the full RTL
===============================

Run P1 placed the block for the first time, from the RTL of commit 2f18384
(SKID_DEPTH 4) with an earlier, uncommitted version of the flow of commit
38d6d5d, at eight threads.

Synthesis gave 38,996 cells, 10,913 of them registers, with 5,930 um2 of
standard cells and 7,897.5 um2 of macros. The floorplan took its width from
the column widths (118.14 um) rather than from the area at 54% (116.04 um),
so utilization came out at 51.9%, just outside the target band.

=============  ===================  ==================
Clock          Worst setup, SS (ps)  Failing endpoints
=============  ===================  ==================
fabric_clk     +97.0                 0
buffer_clk     +71.5                 0
=============  ===================  ==================

The placed timing met the margin that the first placement asks for (no worse
than -40 ps on fabric_clk and -50 ps on buffer_clk), so no RTL path was
changed for timing. The buffer-domain logic column was then narrowed from
20 um to 18.04 um (14.04 um of tapped rows plus two 2 um halos), which
brought utilization to 52.9% in run F1.

Cell counts: 48,160 standard cells after detailed placement, of which 10,913
flops, 13,495 buffers, 19,033 logic cells and 4,713 taps.
