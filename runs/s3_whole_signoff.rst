Second whole sign-off run
=========================

Run S3 was ``make signoff`` at commit c6daabb, from a clean checkout: the flow
to GDS and views with the bench fix of commit 0f96394 and the M7 straps at
10.8 um, the whole sign-off run, and the project's own checks on the routed
layout.

::

    SIGNOFF FAIL achinsk_oq (not signed off): 27 passed; failed: clocks, record
    FAIL  clocks       24 of 27 items passed
            fail slew/func/TT: 81.981 ps (at most 60), u_drain.output_header_q[8]$_DFFE_PP_/CLK; 8 of 10913 pins over
    FAIL  record       10 of 11 items passed
            fail listed: 9 figures are not in runs/signoff.csv (--record writes them)

Every check that failed in S2 but the clock slew now passes: gatesim 24 of
24, ir 2 of 2 (the drop is within 3% on both rails), and crossings, slack,
sdc, constrained and exceptions as before. Figures: setup slack +36.7 ps and
hold slack +3.0 ps (worst over all modes and corners), 73.99 mW at the
workload, die 27,462 um2, 38,967 synthesized cells.

=====================  ===========  ===========
Own check              Result       Figures
=====================  ===========  ===========
Scan shift             16 of 16     every chain
Reset, four states     10 of 10     no unknown control output
Clock measurement      6 of 6       insertion 321.7 / 347.3 ps, skew 27.3 / 51.1 ps (fabric / buffer)
SLVT share             1 of 1       0%
Floorplan and scan     47 of 47     routed DEF
=====================  ===========  ===========

The slow leaves that take a memory clock pin also raise the buffer domain's
insertion to 347.3 ps, 2.7 ps under its limit. Commit 135ad29 drives those
leaves with BUFx12: on that layout (F6) the slew reads 49.5 ps and the
insertion 322.6 ps, but no whole run has judged it yet. The record failed
because the recording run had left out the bench and exception figures.
