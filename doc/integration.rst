============================
Achinsk-OQ integration guide
============================

Achinsk-OQ is delivered as a hard block, one per 200GbE egress slice. Its die
is 116.10 x 232.20 um. The fabric lanes enter on the west edge, the packet
memory, descriptor and release ports leave on the east edge, and the clocks,
resets, register ring and test pins are on the north edge. This guide tells
you how to place, clock, constrain, reset, test and power the block. The
port behaviour is given in the Achinsk-OQ interface specification, and the
floorplan and budgets in the Achinsk-OQ specification.

Measured figures change with each layout. They are collected in the table of
section Measured figures, each with the run it came from, and the other
sections refer to them there. The table of runs gives each run's commit.


Hand-off views
==============

The views of release 2.1 are those of the changed layout: ``make eco-views``
builds release 2.0 from a clean checkout, makes the change on it and writes the
GDS and the other views into ``views/`` of ``build/achinsk_oq_eco``.
``make finish`` and ``make views`` build those of release 2.0 alone. ``make views-check`` then reads each view back once in a fresh
session of the tool that takes it, and writes what it read into
``checks/views/views_check.txt`` in the build folder. ``make spare-coverage``
reads the spare inventory back against the routed DEF.

==========  ===================================================================
View        Contents
==========  ===================================================================
GDS         The routed block, merged with the kit's cell layouts. The memory
            macros have no drawn view in the kit and stay empty cells.
LEF         Outline, pins with their layers, routing obstructions and the M9
            supply pins
Liberty     Timing model of the block at SS, TT and FF, one file per corner,
            each written in a session with that corner alone
Netlist     Routed Verilog netlist, scan chains included
SPEF        Extracted parasitics of the routed block. ASAP7 has one RC set.
SDC         One flat file per mode: ``func``, ``shift`` and ``capture``
Spares      The spare inventory, one line for each spare cell (section Spare
            cells)
==========  ===================================================================

The Liberty views and the SDC of each mode keep the clock names of the block
(``fabric_clk``, ``buffer_clk``, ``ring_clk`` and ``scan_clk``) in all modes.
Every SDC view reads alone: it names only objects of the routed netlist,
sources no other file and uses no procedure that the timer lacks.

The Liberty views are written with each input of a gate timed alone, as the
sign-off timer times the block, and their setup, hold and clock-to-output
figures lie within 0.5 ps of the routed block's at every port and corner
(run V4). The Liberty views model functional operation. They are written from the
flow's constraints, in which ``test_mode`` and ``scan_en`` are free and
``scan_clk`` is no clock, so ``scan_clk`` appears in them as a data input
with setup and hold arcs against the functional clocks. Time the test modes
at the slice level with the routed netlist, the SPEF and the mode's SDC.

The setup and hold arcs of the views already hold the block's derated paths,
but their clock-to-output arcs are the block's delays without derates. Derate
them as you derate your own cells (the block's SDC views use 5% early and
late), and they then give the block's own clock-to-output figures.


Pins
====

Pins on the west and east edges are on M4 and M6, and pins on the north edge
on M5 and M7. The south edge has no pins. Signals stay on M1 to M7, and M8
and M9 carry only power.

=======  ============  ====================================================  ======
Edge     Layers        Ports                                                 Pins
=======  ============  ====================================================  ======
west     M4, M6        ``lane0_*`` and ``lane1_*`` north of the keep-out,    1,096
                       ``lane2_*`` and ``lane3_*`` south of it, each lane
                       on its own stretch, in that order from north to
                       south
east     M4, M6        ``pm_*``, ``dq_*``, ``rel_*``                         566
north    M5, M7        ``fabric_clk`` at a quarter of the width and          143
                       ``buffer_clk`` at three quarters, over their
                       domains; ``ring_clk``, ``scan_clk``, the three
                       resets, ``ring_in_*``, ``ring_out_*``,
                       ``test_mode``, ``scan_en``, ``scan_in``,
                       ``scan_out``
=======  ============  ====================================================  ======

The west edge has a keep-out 30 um deep and 20 um tall, centred on the
edge's midpoint. It holds no cells of the block and no block routing below
M6, and it is left for the die's process monitor. Your routing may cross it
on M6 and M7 only.

``make views-check`` reads the LEF and checks that every pin lies on the edge
and layers that the floorplan gives its port.


Clocks
======

=================  =========  ===========  ====================================
Clock              Frequency  Setup /      Source
                              hold margin
                              (ps)
=================  =========  ===========  ====================================
``fabric_clk``     1.25 GHz   25 / 8       Fabric PLL
``buffer_clk``     1.0 GHz    30 / 8       Shared-buffer PLL, the clock of the
                                           packet memory's slot grants
``ring_clk``       250 MHz    120 / 8      Clock of the register ring
``scan_clk``       100 MHz    120 / 8      Tester, test modes only
=================  =========  ===========  ====================================

The three functional clocks need no phase relation to each other. Each fast
clock reaches its registers through its clock controller, and the block's
budget from the pin to the registers is 350 ps at SS. Balance your tree to
the block's clock pins with the measured insertion delay (see Measured
figures), or with the latency that the Liberty view of each corner gives once
you time the slice with it. Because the port budgets below count from the mean
clock arrival at the block's registers, a top-level tree balanced this way
sees the budgets as written.


Port budgets
============

Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and every
output to see 4 fF. The budgets count from the mean arrival of the port's
clock at the block's registers, so they hold however your tree is balanced, as
long as it meets the insertion delay above. The input figures are the time
you may take after the clock edge, and the output figures the time the block
takes before its data is valid at the pin.

==================================  ============  ==========================  ===========
Ports                               Clock         func and capture,           shift, min
                                                  max / min (ps)              and max (ps)
==================================  ============  ==========================  ===========
``laneN_valid``, ``laneN_data``,    fabric_clk    input 400 / 0               5,000
``laneN_hdr``
``laneN_credit``                    fabric_clk    output 360 / 0              5,000
``pm_slot_grant``                   buffer_clk    input 450 / 0               5,000
``pm_wr_*``                         buffer_clk    output 350 / 0              5,000
``dq_ready``, ``rel_*``             buffer_clk    input 450 / 0               5,000
``dq_valid``, ``dq_ptr``,           buffer_clk    output 450 / 0              5,000
``dq_hdr``
``ring_in_*``                       ring_clk      input 2,000 / 0             5,000
``ring_out_*``                      ring_clk      output 2,000 / 0            5,000
==================================  ============  ==========================  ===========

In capture the functional ports keep their functional budgets, with the ring
ports on ``scan_clk`` instead of ``ring_clk``. In shift, every port is timed
on ``scan_clk``: the tester drives the functional inputs and strobes the
outputs 5 ns after each rising edge of ``scan_clk``, halfway through its
cycle.

The ports without a clock are bounded instead, each by a maximum delay that
ignores clock latency and with no hold check:

==================================  =========  ====================================
Ports                               Bound      Reason
==================================  =========  ====================================
``fabric_rst_n``, ``buffer_rst_n``  800 ps     both clear the front-buffer path in
                                               the fabric and buffer clocks
``ring_rst_n``                      4,000 ps   reaches the ring domain alone
``scan_in``, ``scan_out``           10,000 ps  driven and strobed by the tester
                                               against ``scan_clk``
==================================  =========  ====================================

``test_mode`` is static, and ``scan_en`` follows the rule in section Test.


Resets
======

``fabric_rst_n``, ``buffer_rst_n`` and ``ring_rst_n`` are active low. Each
may be asserted at any time without regard to its clock, held for any length
and released in any order, and each domain may be reset alone. The interface
specification (section Resets) lists what each reset clears and the cycle in
which each port first accepts a transfer. Three rules tie your logic to them.

* Reset the fabric sender's credit counter with ``fabric_rst_n``. After a
  fabric reset the sender holds no credits, and the block gives each lane
  SKID_DEPTH credits (4 in the delivered build), with ``laneN_credit`` at 1
  in cycles 5 to 4 + SKID_DEPTH after the reset ends, so the first beat can
  go in cycle 6. Credits that the sender held before the reset are void. If
  you reset the sender alone while the block runs, the credits it held are
  lost for good.
* Reset the egress MAC's descriptor and release state with ``buffer_rst_n``.
  A buffer reset frees all 2048 pointers, and a pointer that the MAC held
  before the reset and releases afterwards would be handed out twice. The
  block drops such a release only while it has not yet taken a pointer since
  the reset.
* A ring reset loses any packet that passes the node while its ring domain is
  in reset. Reset the whole ring together, or send nothing past the node while
  ``ring_rst_n`` is low.

In test modes the reset ports bypass the reset synchronizers, and the tester
must hold them steady through the capture pulses.


Packet memory and egress MAC
============================

Grant the packet memory at most every other ``buffer_clk`` cycle. The cell
arrives on ``pm_wr_*`` in the cycle after the grant. The grant may fall in
either phase of the block's two-cycle rhythm.

The MAC must release only pointers that it has taken in a descriptor, each
once. Releases have no ready signal, and the block takes one in every cycle
without limit. The descriptor interface is valid and ready, and ``dq_ready``
may be held low for any time.


Register ring
=============

The node answers requests whose ``addr[15:8]`` equals the parameter
RING_NODE_ID, which must be unique on the ring. Its default is ``8'h10``. The
node address is fixed in the netlist, so the delivered views answer to
``8'h10``, and any other value needs a separate build with the parameter set.

The ring master must keep at most one request to this node in flight. The
value is ready at most 10 ``ring_clk`` cycles after the request is taken off
the ring, and packets for other nodes pass through the node in one cycle.

FREE_MIN at offset 0x39 (since release 1.2) holds the lowest FREE_COUNT since the last
buffer reset or restart (interface specification, section Free-pointer low
watermark). To size the fabric's flow-control thresholds, write any value to
0x39 to restart it, wait for the acknowledge, run traffic, and read it. A read
returns the lowest count of the cycles before the read reached the buffer
domain, and changes nothing. A buffer reset sets it to 2048, and a read in
flight at a buffer reset may return 0, so discard a 0 read across such a
reset.


Spare cells
===========

Release 2.0 carries 15 islands of spare cells, so that a later fix can be
made in the metal layers alone (specification, section Spare cells). Each
island holds 60 spare cells (6 scan flops and 54 gates, buffers, hold buffers
and tie cells) and 8 tie cells that hold every spare input low. The unused
spares' outputs are open, and the spare flops hang on their domain's clock
tree, outside the scan chains.
The islands stand among the registers of the skids, the write arbiter, the
front-buffer control on both sides, the drain, the queue manager and free
list, the scheduler and the ring node's registers, and the layout picture in
the README frames them.

``make views`` writes the spare inventory, ``achinsk_oq_spares.csv``, beside
the other views: every spare's name, cell, function, clock domain, island,
centre, the nets at its inputs, its state (used or unused) and, for a used
spare, the nets that it drives. A copy of the inventory of release 2.1 is kept
in ``doc/achinsk_oq_spares.csv`` and one of release 2.0 in
``doc/achinsk_oq_spares_base.csv``, and sign-off's rebuilt check holds each
copy equal to the inventory that its release build writes. To plan a
metal-only change:

#. Find the islands of the logic's domain nearest to the logic that the
   change touches, from the ``island`` and ``x_um``/``y_um`` columns.
#. Take their spares by name. A spare flop is already on a leaf of its
   domain's tree, so it needs no clock wiring.
#. Move each used input from its holding tie net (``spare_*_low_*``) to the
   logic, lift dont_touch only from what you rewire, and put used flops into
   a chain of their domain as the specification describes.
#. Run the change as a script through the ECO stages with
   ``ECO_KEEP_FILL=1`` (``make eco ECO_CHANGE=...``), and judge it with a
   [frozen] table that keeps ``base_layers``.

The spares are not logic: the cell counts of this guide and of the README give
them apart.

Release 2.1 is the first such change (specification, section STATUS error
flags ECO). It gives STATUS its single seen bit and makes bits [1:0]
write-one-to-clear (interface specification, section Error flags). It uses 14
spares of island ``buffer_registers_0``: 1 SDFHx1, which holds single seen
and joins chain 12, 1 BUFx2 for that flop's scan enable, 2 NAND2, 2 OR2,
4 NOR2, 2 OAI21 and 2 INVx1. It moves two pins of the logic and changes no
cell, place or filler. Seven masks change (M1, V1, M2, V2, M3, V3 and M4), and
M5 to M9 with V4 to V9 are those of release 2.0. The spares left are these:

========================  ==================  =========================================
Island                    Spares left         Kinds used up
========================  ==================  =========================================
``buffer_registers_0``    46 of 60, 5 flops   NOR2, OR2 and OAI21 (2 NAND2, 3 BUFx2
                                              and 4 INVx1 are left)
the other 14 islands      60 of 60 each       none
========================  ==================  =========================================

A further change near the ring node's buffer-domain registers that needs NOR2,
OR2 or OAI21 takes them from ``buffer_scheduler_0`` or ``buffer_queue_1``, or
builds them from the AOI, OAI22 and inverter spares that remain.


Test
====

=========  =============  ===========  ==========================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ==========================================
func       0              0            PLL clocks and ``ring_clk``
shift      1              1            ``scan_clk`` in all domains
capture    1              0            two PLL pulses in each fast domain,
                                       ``scan_clk`` in the ring domain
=========  =============  ===========  ==========================================

``test_mode`` is static within a test. Change ``scan_en`` only while
``scan_clk`` is low. The clock controllers take ``scan_en`` into their
``scan_clk`` gates without a synchronizer, so a change near a rising edge of
``scan_clk`` could leave the domains disagreeing on the last shift pulse.
Keep ``scan_en`` low in capture for at least one high phase of ``scan_clk``,
so that the ring domain takes its pulse and both fast domains give theirs.

Each fast domain's controller brings the fall of ``scan_en`` into its PLL
clock through a two-flop synchronizer, then opens the PLL gate for exactly
two cycles: two full-width pulses one functional period apart. Its
``scan_clk`` gate is shut for all of capture, so the ring domain's pulse
never reaches the fast domains. The ring domain takes the one ``scan_clk``
pulse that falls while ``scan_en`` is low. The block's 30 functional clock
gates (336 cells after the gates are copied in layout) take ``scan_en`` as
their test enable, so every flop and macro clock pin is clocked in shift. In
capture each gate passes the pulses only where its functional enable, computed
from the shifted-in state, is high, and a register behind a closed gate keeps
its shifted-in value. A capture therefore looks like this, in each domain:

=========  =======================================================================
Domain     Capture sequence after ``scan_en`` falls
=========  =======================================================================
fabric     two ``fabric_clk`` pulses, 400 ps high and 800 ps apart, once the
           synchronizer has passed the fall
buffer     two ``buffer_clk`` pulses, 500 ps high and 1,000 ps apart, once the
           synchronizer has passed the fall
ring       the next ``scan_clk`` pulse, 5 ns high
=========  =======================================================================

``make occ-sim`` simulates both controllers and the ring domain's clock mux
through all three modes. The record of the controllers in ``runs/`` quotes
its measured pulses and the absence of runt pulses entering and leaving
shift.

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, each
inside one clock domain, so none needs a lockup latch. The scan flops have
only an inverted output, so a chain may invert. The layout build writes each
chain's domain, length, inversion and order of flops into
``scan_chains.txt``.

======  =============  ===========  ==============================
Domain  Chains         Flops each   Chains that invert
======  =============  ===========  ==============================
fabric  0 to 9         757 or 758   0, 2, 4, 5, 7, 9
buffer  10 to 14       633          10 to 14
ring    15             167          15
======  =============  ===========  ==============================

The table gives release 2.1. Its change put the spare flop that holds single
seen into chain 12 at position 389 of the chain list, so that chain grew from
632 to 633 flops and now inverts. Release 2.0 had chains 10 to 14 of 632 or 633
flops, with chains 10, 11, 13 and 14 inverting, and its chains were stitched
afresh with the FREE_MIN registers in the RTL. The other 89 spare flops are in
no chain. A tester's pattern file of one release fits no other, so take the
chain order from the release's own ``scan_chains.txt``.


Power
=====

The block's VDD and VSS pins are on M9, at the top of its M8 and M9 mesh at a
10.8 um pitch. Connect your grid to them from above. The static IR drop inside
the block is held to 3% of the supply on each rail (18.9 mV at 0.63 V),
measured from its M9 pins. Your grid's drop down to those pins adds to the
block's, so your budget for the slice must come out of what is left.

The power figure at the workload is the sign-off command's, at SS, with the
switching activity of the bench's ``+test=workload`` run (one cell in and one
out every two ``buffer_clk`` cycles at full throughput, with idle stretches
before and after). Note that it counts each macro twice over, by design: once
by the macro's Liberty view, whose clock pins are charged 1.345 pJ for every
edge that reaches them, and once more by the specification's planning figure
of 4 mW for each bank and 3 mW for each pointer macro, which the sign-off
configuration adds to every macro. If your own analysis has real macro
figures, replace both macro rows of the table with them.

Release 1.1 gates the clock of each macro port in the cycles that do not
access it, and the clock of each skid's data registers in the cycles that do
not load them (specification, section Clock gating). The macros' enables,
and so their gated clocks, follow the traffic, so the saving is largest in
idle stretches and smaller at full throughput. The steady window is the part
of the workload run at full throughput, from 694 to 4,799 ns, as the bench
prints it.

=======================================  =========  =========  =========  =========
Part, mW at SS                           1.1 whole  1.1        2.0 whole  2.0
                                         run        steady     run        steady
=======================================  =========  =========  =========  =========
Banks (4), Liberty view                  16.71      22.40      16.52      22.40
Banks (4), specification's 4 mW each     16.00      16.00      16.00      16.00
Pointer macros (2), Liberty view         2.70       3.56       2.68       3.56
Pointer macros (2), specification's      6.00       6.00       6.00       6.00
3 mW each
Flip-flops                               7.57       8.32       7.57       8.35
Clock gates                              0.53       0.64       0.49       0.58
Clock tree buffers and clock muxes       3.82       3.95       3.79       3.97
Hold buffers                             0.44       0.59       0.44       0.60
Spare cells                              n/a        n/a        0.09       0.09
Other logic                              3.29       4.34       3.18       4.24
Total (sign-off ``power_mw``)            57.06      65.80      56.76      65.80
=======================================  =========  =========  =========  =========

The columns come from runs S7 and P3 (release 1.1, layout G4) and S14 and P4
(release 2.0). Release 1.0 took 74.38 mW over the whole run and 76.11 mW over
the steady window (runs S5 and P2). The 2.0 workload run is 6,626 ns long,
since the bench reads FREE_MIN, with the same steady window. The spare cells'
power is almost all in the clock pins of the 90 spare flops.

The split is produced by ``make power-split`` from the sign-off run's
instance table, and ``make power-steady`` gives the steady-window figure of
the current build.


Measured figures
================

The figures below come from the named runs of the table of runs in
``runs/``. The final layout will change them, and this table is the one place
to update.

======================================  ====================  ===================
Figure                                  Value                 Run
======================================  ====================  ===================
Insertion delay, pin to registers, SS   331.3 ps fabric,      S19
                                        318.5 ps buffer
Skew per fast domain, SS                38.4 ps fabric,       S19
                                        18.7 ps buffer
Worst clock slew at a register, TT      30.2 ps               S19
Worst setup slack, all modes, SS        +40.8 ps              S19
Worst hold slack, all modes, FF         +6.6 ps               S19
Static IR drop, worst rail              1.52% (of 3%)         S19
Power at the workload, SS               56.76 mW              S19
Power over the steady window, SS        65.80 mW              P4 (release 2.0)
Cells after routing, without fill       53,721 and 1,020      S19
                                        spare cells, 14 of
                                        them used
Spare coverage (fabric, buffer, ring)   48.5, 55.5, 28.7 um   S19
======================================  ====================  ===================

The figures are those of release 2.1, whose change kept every cell of 2.0.

The insertion and skew come from the project's own clock measurement on the
routed layout, and the clock slew and the slack from the sign-off command's
timing on it. The power is
the sign-off command's figure at SS, split in section Power. The drop is the
sign-off command's static analysis at that power. ``ring_clk``'s insertion
delay is not measured.


Open items
==========

Release 2.1 passed sign-off and its release bars at commit 862af18 (runs S19
and S20). Release 2.0 passed
sign-off and its release bars at commit a682117 (runs S15 and S16). Release 1.2
passed sign-off and its release bars at commit e0a35f1 (runs S11 and S12),
release 1.1 at commit 03cb626 (runs S8 and S9), and release 1.0 at commit
32ba3d5 (runs S5 and S6). The following limits stay with the block.

* Both macro kinds have only an abstract view and a typical-only timing view.
  Every figure that rests on them is an estimate: paths that start or end at
  a macro (read data 218 ps after the clock edge, with a 10% derate standing
  in for the missing corners), the insertion and skew of both fast trees,
  which include the banks' clock pins, the macro powers and so the IR drop,
  and the Liberty arcs that pass through a macro.
