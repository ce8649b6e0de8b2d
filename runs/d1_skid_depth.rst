Skid depth and the planned size
===============================

The plan sets SKID_DEPTH to come nearest 50,000 placed instances, counting
the growth that the clock tree and the hold buffers bring. Its estimate of
2,200 cells for each step of depth was checked by a run at depth 3 (D1),
with the RTL of commit 2f18384 and only the parameter changed, through
detailed placement.

=========================  =========  =========
Cells without fill          Depth 3    Depth 4
=========================  =========  =========
Synthesis                   34,773     38,990
Detailed placement          43,592     47,965
Routing (depth 4, run F3)   --         52,099
=========================  =========  =========

One step of depth moves about 4,200 cells at synthesis and 4,400 at
placement, twice the plan's figure, because every skid entry is a shifting
272-bit register with its own select. The growth from placement to routing
measured in run F3 is 3,900 to 4,100 cells (clock tree, scan and macro hold
buffers). At depth 4 the routed block has about 52,100 cells, and at depth 3
it would have about 47,500, so depth 4 stays nearest 50,000. Depth 4 is also
the depth at which one lane alone can run at the full rate, since the credit
loop takes four fabric cycles.
