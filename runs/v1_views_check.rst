Read-back of the hand-off views
===============================

Run V1 built the hand-off views of the routed layout of the flow at commit
e90a53a (the flow of F6, 51,650 cells after routing) with ``make views`` and
read each one back with ``make views-check``. Every view passed, and
``make views-check-case`` showed each part failing on its bad input.

Each SDC view was sourced alone in a fresh timer session on the routed
netlist with the slow corner's Liberty. The LEF was parsed against the pin
rules of the floorplan script, the GDS was read by the layout viewer's reader
against the LEF outline, and each Liberty view was read in a timer session of
its own around a wrapper netlist.

::

    sdc: build/achinsk_oq/views/achinsk_oq_func.sdc: read alone, every object found, no outside file, no helper
    sdc: build/achinsk_oq/views/achinsk_oq_shift.sdc: read alone, every object found, no outside file, no helper
    sdc: build/achinsk_oq/views/achinsk_oq_capture.sdc: read alone, every object found, no outside file, no helper
    lef: every one of 1805 pins on its side and layer
    gds: one top cell achinsk_oq on the LEF's 117.180 x 234.360 um outline
    timing: pin fabric_clk is a clock
    timing: pin buffer_clk is a clock
    timing: pin ring_clk is a clock
    timing: 1805 port bits, 0 without an arc

The LEF has 1,096 pins on the west edge (639 on M4, 457 on M6), 566 on the
east edge (349 on M4, 217 on M6) and 143 on the north edge (86 on M5, 57 on
M7), one for each of the netlist's 1,805 port bits.

Liberty against the routed block
--------------------------------

Both sessions time the 1,764 port bits that have a budget in the functional
mode from their clock at the port, with no outside delay, no uncertainty, a
4 fF load and the derates of the functional mode. The block session reads the
routed netlist and its SPEF with the kit's Liberty of the corner. A positive
difference means that the view asks more of the top than the block needs.

=========  ===============  ===============  ===================  ===================
Corner     Setup (ps)       Hold (ps)        Clock to output,     Clock to output,
                                             latest (ps)          earliest (ps)
=========  ===============  ===============  ===================  ===================
SS         -0.21 to +1.18   -0.23 to +14.26  +0.12 to +0.44       -0.04 to +0.37
TT         -0.09 to +0.70   -0.24 to +9.77   -0.02 to +0.29       -0.08 to +0.24
FF         -0.08 to +1.96   -0.16 to +7.20   +0.02 to +0.30       -0.03 to +0.22
=========  ===============  ===============  ===================  ===================

Every figure agrees within 2 ps, except the hold of seven ports, where the
view asks up to 14.3 ps more hold than the block needs (``ring_in_addr[9]``,
``[11]``, ``[12]``, ``[14]`` and ``[15]``, ``lane0_valid`` and
``lane1_valid`` at SS). The check fails a view that is optimistic by more than
2 ps or pessimistic by more than 20 ps.

A first comparison without derates in the view's session read the view's
clock-to-output figures 22 ps early for the latest and 21 ps late for the
earliest arrival at SS. The view holds those arcs underated, as cell delays
that the top derates with its own cells, while its setup and hold arcs hold
the derated paths. The integration guide says so.

The Liberty views model functional operation: ``scan_clk`` is no clock in
them and has setup and hold arcs against the three functional clocks, and
``test_mode``, ``scan_en`` and ``scan_in`` have setup arcs against them.

Failing cases
-------------

::

    sdc: FAIL: unresolved: Warning 363: sdc_unresolved_pin.sdc line 4, pin 'u_fabric_occ.u_clock_mux.u_gate2.u_icg/ENA' not found.
    sdc: FAIL: line 4: source of a file outside the view set: source constraints/crossings.sdc
    sdc: FAIL: line 3: defines a procedure
    sdc: FAIL: line 6: lane_budget is no command of the timer, so it needs a helper
    sdc: FAIL: line 7: at_mean_arrival is no command of the timer, so it needs a helper
    lef: FAIL: pm_wr_valid on the west edge (0.000 um in, at 0.108 100.028), expected east
    lef: FAIL: scan_en on M4, expected M5/M7 on the north edge
    gds: FAIL: outline 117.180 x 234.360 um from 0.000 0.000, LEF 120.420 x 234.360
    timing: FAIL: pin ring_clk is not a clock in the view
    liberty ss: FAIL: lane0_valid setup: view -132.41 ps, block -73.24 ps, optimistic by 59.17 ps against fabric_clk

The last case moves ``lane0_valid``'s setup tables 60 ps down. The view's
figure moves by 59.2 ps at the comparison's slews.

Run times
---------

``make views`` took 1 min 19 s with four threads, and ``make views-check``
19 min 41 s on the shared machine: 14 to 17 s for each SDC, 1 s for the LEF,
11 s for the GDS and 5 to 8 min for each Liberty corner, nearly all of it in
timing every port bit of the routed block one by one. ``make
views-check-case`` took 59 s.

Not checked
-----------

The hold figures of the seven pessimistic ports were not traced to their
cause. The GDS is checked for its top cell, outline and the two empty macro
cells only, not for its shapes. The SPEF and netlist are read as inputs of the
timing sessions, with no check of their own, and the tap cells stay black
boxes there, because the kit's Liberty has no view of them.

Read-back on the final layout
-----------------------------

Run V2 is the same read-back in ``make signoff`` at commit 32ba3d5 (run S5,
layout F8), beside the sign-off run. Every part passed:

::

    sdc: achinsk_oq_func.sdc: read alone, every object found, no outside file, no helper
    sdc: achinsk_oq_shift.sdc: read alone, every object found, no outside file, no helper
    sdc: achinsk_oq_capture.sdc: read alone, every object found, no outside file, no helper
    lef: achinsk_oq 116.100 x 232.200 um, 1805 signal pins
    lef: every one of 1805 pins on its side and layer
    gds: one top cell achinsk_oq on the LEF's 116.100 x 232.200 um outline
    liberty ss: every figure of 1764 port bits within 2 ps optimistic and 20 ps pessimistic of the routed block
    liberty tt: every figure of 1764 port bits within 2 ps optimistic and 20 ps pessimistic of the routed block
    liberty ff: every figure of 1764 port bits within 2 ps optimistic and 20 ps pessimistic of the routed block

The LEF has 638 west-edge pins on M4 and 458 on M6, 331 east-edge pins on M4
and 235 on M6, and 83 north-edge pins on M5 and 60 on M7.

=========  ================  =================  ===================  ===================
Corner     Setup (ps)        Hold (ps)          Clock to output,     Clock to output,
                                                latest (ps)          earliest (ps)
=========  ================  =================  ===================  ===================
SS         -0.04 to +1.94    -0.15 to +14.79    -0.01 to +0.41       +0.13 to +0.36
TT         -0.07 to +1.77    -0.06 to +10.12    +0.01 to +0.32       +0.07 to +0.34
FF         -0.06 to +2.59    -0.05 to +7.45     +0.00 to +0.25       -0.04 to +0.14
=========  ================  =================  ===================  ===================

The hold figures of ``ring_in_addr[14]`` and ``[15]`` are again the most
pessimistic, and the setup of ``ring_in_kind[0]`` at FF is 2.59 ps
pessimistic. The cause of the ring inputs' hold difference was not traced.
The three Liberty comparisons took 485, 340 and 313 s.
