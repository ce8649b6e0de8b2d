=============================
Achinsk-OQ integration notes
=============================

Achinsk-OQ is delivered as a hard block, one per 200GbE egress slice, with the
fabric lanes on its west edge, the packet memory and egress MAC on its east
edge, and the clocks, resets, register ring and test pins on its north edge.
These notes list what you must provide around it and what you get from it. The
port behaviour is given in the Achinsk-OQ interface specification, and the
floorplan and budgets in the Achinsk-OQ specification.


Hand-off views
==============

The Makefile builds all views from a clean checkout of the block. The GDS
comes from ``make finish`` and the other views from ``make views``.

==========  ===================================================================
View        Contents
==========  ===================================================================
GDS         The routed block, merged with the kit's cell and macro layouts
LEF         Outline, pins with their layers, routing obstructions and the M9
            supply pins
Liberty     Timing model of the block at SS (0.63 V, 100 C) and at FF, one
            file per corner
Netlist     Routed Verilog netlist, scan chains included
SPEF        Extracted parasitics of the routed block. ASAP7 has one RC set.
SDC         One file per mode: ``func``, ``shift`` and ``capture``
==========  ===================================================================

The Liberty views and the SDC of each mode keep the clock names of the block
(``fabric_clk``, ``buffer_clk``, ``ring_clk`` and ``scan_clk``) in all modes.


Clocks
======

=================  =========  ===============================================
Clock              Frequency  Source
=================  =========  ===============================================
``fabric_clk``     1.25 GHz   Fabric PLL
``buffer_clk``     1.0 GHz    Shared-buffer PLL, the clock of the packet
                              memory's slot grants
``ring_clk``       250 MHz    Clock of the register ring
``scan_clk``       100 MHz    Tester, test modes only
=================  =========  ===============================================

The three functional clocks need no phase relation to each other. The block
spends up to 350 ps from each fast clock pin to its registers, through its
clock controller. Balance your tree to the block's clock pins with the
insertion delay in the Liberty view, which replaces that budget once the block
is routed. The port timing of the block counts from the mean clock arrival at
its port registers.

Inputs are assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and outputs to see
4 fF.


Resets
======

``fabric_rst_n``, ``buffer_rst_n`` and ``ring_rst_n`` are active low, may be
asserted at any time without regard to their clocks, and may be released in
any order. The interface specification describes what each reset clears,
and two rules tie your logic to them.

* The fabric sender's credit counter must be reset with ``fabric_rst_n``. The
  sender then starts from no credits and waits for the SKID_DEPTH credits
  that the block returns on each lane after the reset ends. Credits that the
  sender held before the reset are void. If the sender is reset alone while
  the block runs, the credits it held are lost for good, so reset both
  together.
* The egress MAC's descriptor and release state must be reset with
  ``buffer_rst_n``. A buffer reset frees all 2048 pointers, and a pointer
  that the MAC held before the reset and releases afterwards would be handed
  out twice. The block drops such a release only while it has not yet taken
  a pointer since the reset.

A ring reset loses any packet that passes the node while its ring domain is in
reset. Reset the whole ring together, or send nothing past the node while
``ring_rst_n`` is low.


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
``8'h10``, and any other value needs a separate build with the parameter
set.

The ring master must keep at most one request to this node in flight. The
response comes a few ``ring_clk`` cycles after the request, within the bound
that the interface specification gives, and packets for other nodes pass
through the node in one cycle.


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

The tester must change ``scan_en`` only while ``scan_clk`` is low. The clock
controllers take ``scan_en`` into their ``scan_clk`` gates without a
synchronizer, so the change must stay away from the rising edges at which the
gates and the scan flops act, or the domains could disagree on the last shift
pulse. Keep ``scan_en`` low for at least one ``scan_clk`` period in capture,
which covers the synchronizer and both at-speed pulses in each fast domain.
``test_mode`` is static within a test.

The constraints of the test modes assume the tester's timing of the functional
ports. In shift, the tester drives the functional inputs and strobes the
outputs 5 ns after each rising edge of ``scan_clk``, halfway through its cycle.
In capture, the functional ports keep their functional budgets, with the ring
ports on ``scan_clk``.

The block has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]``, each
inside one clock domain: 10 in the fabric domain (757 or 758 flops), 5 in the
buffer domain (630 or 631) and 1 in the ring domain (167). Because the scan
flops have only an inverted output, a chain may invert. The layout build writes
a description of each chain (domain, length, whether it inverts and the order
of its flops).


Power
=====

The block's VDD and VSS pins are on M9, at the top of its M8 and M9 mesh.
M8 and M9 carry only power, and the block's signals stay on M1 to M7.

The block's static IR drop is held to 3% of the supply on each rail, 18.9 mV at
0.63 V, measured from its M9 pins. The four front-buffer banks are taken at
4 mW each and the two pointer macros at 3 mW each. Your grid's drop down to
these pins adds to the block's, so your budget for the slice must come out
of what is left after the block's 3%.

The keep-out on the west edge (30 um deep and 20 um tall, centred on the
edge's midpoint) holds no cells of the block and no block routing below M6. It
is left for the die's process monitor.


What is estimated
=================

Both macro kinds have only an abstract view and a typical-only timing view.
All figures that rest on them are estimates:

* the timing of paths that start or end at a macro, including the read data
  at 218 ps after the clock edge and the 10% derate that stands in for the
  missing corners,
* the clock insertion and skew of both fast trees, which include the banks'
  clock pins,
* the macro powers of 4 mW and 3 mW, and so the static IR-drop result,
* the Liberty views of the block, where their arcs pass through a macro.

The block's area and outline are estimates until the first synthesis, and the
instance counts until the size plan of the specification is filled in from
measured runs.
