The 54% outline
===============

The specification's 54% starting utilization gives a die 115.94 um wide from
the frozen synthesis, which is 116.10 x 232.20 um (26,958 um2) on the 0.54 um
floorplan grid. Runs F5 and F6 had 117.18 x 234.36 um, because the columns
took 116.68 um: the banks stood 2 um from the keep-out. Their west edges carry
no pins and face only the keep-out and the rows of the lane logic, whose taps
already end 2 um short of any macro. Run O1 moved the banks to 1 um from the
keep-out (commit 449a85d), so the columns take 115.68 um and the area sets the
width. Utilization at the floorplan is then 53.8%, and the floorplan check
passes (run F7, 47 of 47 on the routed DEF).

Each run went from the floorplan, or from global placement, to global route
with 4 threads. Timing is the flow's own, at SS for setup and at both corners
for hold, on global-route estimates.

Global route of O1
------------------

The outline itself routed as well as F6's: after the repairs, 432 gcell edges
were over the adjusted capacity (0.25 taken off every layer) against 479 on
F6, all with free tracks, and the tightest spot stayed at the keep-out's
corner. Setup did not hold. The first setup repair left fabric_clk at +2.1 ps,
and the hold repair and the incremental route after it took it to -63.5 ps on
12 endpoints. No later stage repairs setup. The worst paths, from a separate
session on the saved database (about 20 ps more pessimistic than the flow's
own report):

::

    u_skid1.entry[0][272] -> u_skid0.entry[0][108]   -84.5 ps
    u_skid1.entry[0][272] -> u_skid0.entry[0][42]    -84.0 ps
    u_skid1.entry[0][272] -> u_skid0.entry[0][78]    -83.0 ps
    u_skid2.entry[0][272] -> u_skid0.entry[0][100]   -80.9 ps
    lane2_data[123]       -> u_skid2.input_data[123] -74.1 ps

    rebuffer8766/Y (INVx2)    44.8 fF  slew 296.9 ps   from y = 105.3 across the keep-out to y = 128.0 and 62.4
    load_slew8501/Y (BUFx2)   42.3 fF  slew 348.8 ps   lane 2's pin at y = 95.6 to its input register at y = 135.3

Two causes show. Hold buffers and the detours around them were added after
the last setup repair, and the placer had put some of a lane's input
registers across the keep-out from the lane's pins, where the 400 ps input
budget cannot be met over the long wire.

Fixes
-----

Run O2 repeats the setup repair, and the hold repair behind it, once more on
the new routes (commit 5c61f1e). That took fabric_clk to -9.0 ps on 2
endpoints, all of them lane inputs:

::

    lane1_data[221] -> u_skid1.input_data[221]   -28.9 ps   pin at y = 131.8, register at y = 50.0
    lane0_data[163] -> u_skid0.input_data[163]   -15.2 ps
    lane2_data[38]  -> u_skid2.input_data[38]     -9.5 ps

Run F7 places each lane's 274 input registers in a region 10 um deep along
the stretch of the west edge that holds the lane's pins (commit 1df94e0). The
regions are built from the pins' places by query. The input wires are then
short, and the whole fabric domain places better.

==========================================  ======  ======  ======  ======
Figure at global route                      F6      O1      O2      F7
==========================================  ======  ======  ======  ======
Die width (um)                              117.18  116.10  116.10  116.10
fabric_clk setup after repairs (ps)         +43.2   -63.5   -9.0    +82.3
buffer_clk setup after repairs (ps)         +21.9   +56.2   +75.4   +28.9
Hold, worst of both corners (ps)            +10.7   +6.9    +6.9    +11.1
Gcell edges over adjusted capacity          479     432     261     252
Cells without fill                          51,650  n/r     n/r     54,087
==========================================  ======  ======  ======  ======

(n/r: not recorded; those runs' reports were overwritten.) F7 was routed to GDS (0 router violations, 0 antenna violations). Extracted,
the flow reads +81.0 ps on fabric_clk and +30.1 ps on buffer_clk, and hold
+11.6 and +10.7 ps, in every mode. The lane input registers' short wires need
hold delay at the fast corner: the routed block has 4,891 hold buffers,
against 2,920 in F6, and 3,635 of them lie within 12 um of the west edge.
That makes 54,087 cells against 51,650. The placement, the scan chains and
the databases up to placement were the same with 4 and with 8 threads.

Own checks on F7, with the sign-off targets: clock insertion 325.6 ps fabric
and 327.7 ps buffer (at most 350; F6 had 318.2 and 322.6), skew 24.7 and
45.6 ps (at most 80; F6 had 24.1 and 26.2). The buffer domain's latest sink
is a bank's read clock, as in F6, and its earliest a cell-queue register.
Scan shift 16 of 16 chains, four-state reset 10 of 10, SLVT 0%, floorplan
and scan targets 47 of 47, and the shift-mode hold cuts 1,027 of 1,027
endpoints, all passed.
