============================
Achinsk-OQ integration guide
============================

Achinsk-OQ is delivered as a hard block, one per 200GbE egress slice. Its die
is twice as tall as wide. The fabric lanes enter on the west edge, the packet
memory, descriptor and release ports leave on the east edge, and the clocks,
resets, register ring and test pins are on the north edge. One layout is sold
in two speed grades, which differ only in the period of ``buffer_clk`` (section
Clocks). This guide tells you how to place, clock, constrain, reset, test and
power the block. The port behaviour is given in the Achinsk-OQ interface
specification, and the floorplan and budgets in the Achinsk-OQ specification.

Measured figures change with each layout. They are collected in the table of
section Measured figures, each with the run it came from, and the other
sections refer to them there. The table of runs gives each run's commit.


Hand-off views
==============

``make views`` builds the block and writes the GDS and the other views into
``views/`` of ``build/achinsk_oq``. ``make views-check`` then reads each view
back once in a fresh session of the tool that takes it, and writes what it read
into ``checks/views/views_check.txt`` in the build folder.
``make spare-coverage`` reads the spare inventory back against the routed DEF.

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
SDC         One flat file per mode and speed grade (table below)
Spares      The spare inventory, one line for each spare cell (section Spare
            cells)
==========  ===================================================================

=======  ===========================  =================================
Mode     Grade 1000                   Grade 1100
=======  ===========================  =================================
func     ``achinsk_oq_func.sdc``      ``achinsk_oq_1100_func.sdc``
shift    ``achinsk_oq_shift.sdc``     ``achinsk_oq_1100_shift.sdc``
capture  ``achinsk_oq_capture.sdc``   ``achinsk_oq_1100_capture.sdc``
=======  ===========================  =================================

Time the block with the SDC views of the grade that you build into the slice.
The two sets differ in the period of ``buffer_clk`` and in the crossing bounds
that follow it, and ``make views-check`` confirms each file's ``buffer_clk``
period. The Liberty views and the SDC views keep the clock names of the block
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

=================  ===========  ===========  ==================================
Clock              Period       Setup /      Source
                   (ns)         hold margin
                                (ps)
=================  ===========  ===========  ==================================
``fabric_clk``     0.8          25 / 8       Fabric PLL
``buffer_clk``     1.0 or       30 / 8       Shared-buffer PLL, the clock of
                   0.909, by                 the packet memory's slot grants
                   grade
``ring_clk``       4.0          120 / 8      Clock of the register ring
``scan_clk``       10           120 / 8      Tester, test modes only
=================  ===========  ===========  ==================================

The block is sold in two speed grades from one layout. Grade 1000 runs
``buffer_clk`` at 1.0 ns (1.0 GHz) and grade 1100 at 0.909 ns (1.1 GHz). The
other clocks, their margins and the port budgets are the same in both. The
drain and the descriptor output move one cell every two ``buffer_clk`` cycles,
256 Gb/s at grade 1000 and 281.6 Gb/s at grade 1100. Each grade has its own SDC
views (section Hand-off views), and the slack of each is in section Measured
figures.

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

Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and every output
to see 4 fF. The budgets count from the mean arrival of the port's clock at the
block's registers, so they hold however your tree is balanced, as long as it
meets the insertion delay above. They are the same at both speed grades, so at
grade 1100 the block keeps 91 ps less of each ``buffer_clk`` period for its own
paths. The input figures are the time you may take after the clock edge, and
the output figures the time the block takes before its data is valid at the
pin.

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
response is sent no later than the first free ring slot from 11 ``ring_clk``
cycles after the request, and packets for other nodes pass through the node
in one cycle. A request for a domain that is held in reset (QUANTUM,
CLASS_ENABLE and the other buffer-domain registers while ``buffer_rst_n`` is
low, LANE_BEATS while ``fabric_rst_n`` is low) waits in the node, with no
response, until that domain has left reset, and is then made once. Its
response comes no later than the first free slot from 15 ``ring_clk``
cycles after the reset port rises (interface specification, section Packet
timing, rule 6). Time your ring master's response timeout accordingly, or sequence
the resets so that no request is sent during them.

FREE_MIN at offset 0x39 holds the lowest FREE_COUNT since the last buffer
reset or restart (interface specification, section Free-pointer low
watermark). To size the fabric's flow-control thresholds, write any value to
0x39 to restart it, wait for the acknowledge, run traffic, and read it. A read
returns the lowest count of the cycles before the read reached the buffer
domain, and changes nothing. A buffer reset sets it to 2048, and a read in
flight at a buffer reset may return 0, so discard a 0 read across such a
reset.

STATUS at offset 0x28 flags errors of the two pointer memories: bit 0 (double
seen) an uncorrectable error and bit 1 (single seen) a corrected one
(interface specification, section Error flags). Poll STATUS, and write back
the bits that you found set, which clears them. An error in the cycle of the
clear keeps its flag set. An error between your read and the clear is cleared
with the flag and shows only in ECC_SINGLE or ECC_DOUBLE, so compare those
counters as well if you must see every error. A clear restarts no stopped
class, which only a buffer reset does.


Spare cells
===========

The block carries 15 islands of spare cells, so that a later fix can be made in
the metal layers alone (specification, section Spare cells). There are 7
islands in the fabric domain, 7 in the buffer domain and 1 in the ring domain.
Each island holds 60 spare cells (6 scan flops and 54 gates, buffers, hold
buffers and tie cells) and 8 tie cells that hold every spare input low, 68 in
all, so the block has 1,020. In the delivered layout every spare is unused. The
spares' outputs are open, and the spare flops hang on their domain's clock
tree, outside the scan chains. The islands stand among the registers of the
skids, the write arbiter, the front-buffer control on both sides, the drain,
the queue manager and free list, the scheduler and the ring node's registers,
and the layout picture in the README frames them.

``make views`` writes the spare inventory, ``achinsk_oq_spares.csv``, beside
the other views: every spare's name, cell, function, clock domain, island,
centre, the nets at its inputs, its state (used or unused) and, for a used
spare, the nets that it drives. A copy is kept in
``doc/achinsk_oq_spares.csv``, and sign-off's rebuilt check holds it equal to
the inventory that the build writes. To plan a metal-only change:

#. Find the islands of the logic's domain nearest to the logic that the
   change touches, from the ``island`` and ``x_um``/``y_um`` columns.
#. Take their spares by name. A spare flop is already on a leaf of its
   domain's tree, so it needs no clock wiring.
#. Move each used input from its holding tie net (``spare_*_low_*``) to the
   logic, lift dont_touch only from what you rewire, and put used flops into
   a chain of their domain as the specification describes.
#. Run the change as a script through the ECO stages with ``ECO_KEEP_FILL=1``
   (``make eco ECO_CHANGE=...``), with its RTL and bench patches as
   ``ECO_PATCHES``, and judge it with a [frozen] table that keeps
   ``base_layers``.

An island holds only a few gates of each kind (four NOR2, two OR2 and two
OAI21, for example), so a change of more than about 3 flops and 20 gates takes
the islands of its neighbours as well. The spares are not logic: the cell
counts of this guide and of the README give them apart.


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
buffer  10 to 14       632 or 633   10, 12, 14
ring    15             171          15
======  =============  ===========  ==============================

The 90 spare flops are in no chain. The chains are stitched afresh in each
layout, so a tester's pattern file fits only the layout that it was written
for. Take the chain order from that layout's own ``scan_chains.txt``, which
also follows a metal-only change that puts a spare flop into a chain.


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
figures, replace both macro rows of the split with them.

The block gates the clock of each macro port in the cycles that do not access
it, and the clock of each skid's data registers in the cycles that do not load
them (specification, section Clock gating). The macros' enables, and so their
gated clocks, follow the traffic, so the saving is largest in idle stretches
and smaller at full throughput. The steady window is the part of the workload
run at full throughput, as the bench prints it. Sign-off holds the workload
power to 67 mW at grade 1000 and to 73.7 mW at grade 1100, each at that
grade's ``buffer_clk``.

The split of grade 1000's workload power by class, from sign-off run S24
(``make power-split``):

.. Generated by scripts/power_split.py from run S24, grade 1000.

====================================================  =========  ======
Class                                                 Instances      mW
====================================================  =========  ======
fakeregfile_128x64, front-buffer banks, Liberty view          4  16.527
fakeregfile_128x64, specification's 4.0 mW each                  16.000
fakeram7_2048x39, pointer macros, Liberty view                2   2.676
fakeram7_2048x39, specification's 3.0 mW each                     6.000
Flip-flops and latches (DFF, SDF, DHL, DLL)               10928   7.560
Clock gates (ICG)                                           336   0.520
Clock tree buffers (``clkbuf_*``)                           533   4.795
Clock mux gates (``*clock_mux.u_or``)                         3   0.014
Hold buffers (``hold*``)                                   4939   0.424
Spare flops (``spare_*``)                                    90   0.092
Spare gates and ties (``spare_*``)                          930   0.001
Other logic                                               32948   3.213
Taps and fill                                            289710   0.000
Total                                                    340423  57.822
Report, power_mw                                                 57.822
====================================================  =========  ======

.. End of the table generated by scripts/power_split.py.

At grade 1100 the total is 60.27 mW: the banks' Liberty figure rises to
17.82 mW, the pointer macros' to 2.87 mW, the flip-flops to 8.02 mW and the
clock tree buffers to 4.99 mW (run S24).

The spare cells' power is almost all in the clock pins of the 90 spare flops.
The split is produced by ``make power-split`` from the sign-off run's instance
table, and ``make power-steady`` gives the steady-window figure of the current
build.


Measured figures
================

The figures below come from the clean-checkout sign-off run S24 of release
3.1 and its own checks, on the one routed layout, at each grade. The table of
runs in ``runs/`` gives its commit.

============================================  =====================  ==============================
Figure                                        Grade 1000             Grade 1100
============================================  =====================  ==============================
``buffer_clk``                                1.0 ns                 0.909 ns
Worst setup slack, all modes and corners      +58.3 ps (fabric_clk)  +54.4 ps (buffer_clk)
Worst setup slack of ``buffer_clk``           +145.4 ps              +54.4 ps
Worst setup slack of ``fabric_clk``           +58.3 ps               +58.3 ps
Worst hold slack, all modes and corners       +7.8 ps                +7.8 ps
Insertion, ``fabric_clk`` and ``buffer_clk``  323.2 and 290.2 ps     323.2 and 290.2 ps
Skew, ``fabric_clk`` and ``buffer_clk``       69.1 and 62.6 ps       69.1 and 62.6 ps
Clock-pin slew, TT                            29.7 ps                29.7 ps
Power at the workload, SS                     57.82 mW               60.27 mW
Static IR drop, VSS and VDD                   1.58% and 1.02%        1.60% and 1.06%
Throughput in and out (bench)                 256.0 and 256.0 Gb/s   281.9 and 281.9 Gb/s at 908 ps
============================================  =====================  ==============================

Spare coverage, the longest distance from a register to an unused spare flop
of its domain, is 42.0 um (fabric), 39.0 um (buffer) and 16.0 um (ring),
against 60 um.

The die is 116.10 x 232.20 um (26,958 um2) at 53.9% utilization at the
floorplan, with 55,355 standard cells without fill: 54,335 of logic and 1,020
spares. SLVT cells, the clock trees' buffers, are 1.1% of the placed cells.

The insertion and skew come from the project's own clock measurement on the
routed layout, with the derates of the constraints, taking the latest sink at
its late arrival and the earliest at its early one. The skew keeps the
pessimism of the clock path that the two sinks share, since no credit is taken
for it, so it is conservative. Without derates the insertion is 307.8 and
276.4 ps and the skew 25.5 and 28.1 ps between late arrivals (40.4 and 36.8 ps
from early to late), given as nominal figures only. The clock slew and the
slack come from the sign-off command's timing on the layout, at each grade.
The power is the sign-off command's figure at SS, split in section Power. The
drop is the sign-off command's static analysis at that power. ``ring_clk``'s
insertion delay is not measured.


Open items
==========

The following limits stay with the block.

* Both macro kinds have only an abstract view and a typical-only timing view.
  Every figure that rests on them is an estimate: paths that start or end at
  a macro (read data 218 ps after the clock edge, with a 10% derate standing
  in for the missing corners), the insertion and skew of both fast trees,
  which include the banks' clock pins, the macro powers and so the IR drop,
  and the Liberty arcs that pass through a macro.
* At grade 1100 the worst macro read has +72.5 ps of setup *(estimate)*, which
  holds only if the link memory reads within 1.43 times its typical time at
  SS. Scan does not reach through the macros, so bin the block with a
  functional pattern that writes and reads both pointer macros and the front
  buffer at 0.909 ns, not with scan patterns alone.
* The block's two-flop synchronizers have an MTBF of about 9 days to a few
  years at SS and 100 C (the read pointer into the fabric domain is the
  lowest), and over 1e5 years at TT, at both grades (specification, section
  Speed grades). The one exception at TT is the buffer controller's
  ``scan_en`` synchronizer, which acts only in test and has about 5e4 years at
  grade 1100. Take this into the slice's reliability budget.
