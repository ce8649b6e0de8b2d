Hold of the ring inputs in the Liberty views
============================================

Runs V1 and V2 left one figure of the view read-back untraced: the Liberty
views ask more hold of the top than the routed block needs at
``ring_in_addr[14]`` and ``[15]``, 14.8 ps at SS, 10.1 ps at TT and 7.5 ps
at FF. Run V3 traced it on the release 1.0 layout (layout F8, commit
32ba3d5) with the views as that release wrote them. ``make views`` found
them up to date, and ``make views-check`` passed with the figures of V2.

Cause
-----

Each ``ring_in_addr[n]`` reaches two registers of the ring node:
``pending_addr[n]`` through the B1 input of an AO32x1, and
``ring_out_addr[n]`` through an AO32x1 whose A2 and A3 inputs are both
driven by the port's input buffer. Synthesis tied those two inputs together:

::

    AO32x1_ASAP7_75t_R _61698_ (.A1(net1623),
       .A2(net5000),
       .A3(net5000),

The router's timer, which writes the views, times two inputs of a gate that
carry one signal as switching together. When they fall together, two
parallel pull-up transistors of the gate's first stage open at once, and the
early delay of the AO32x1 is 23.8 ps instead of 38.0 ps. OpenSTA, which times
the routed block in the read-back and in sign-off, takes each input alone
from the kit's tables. The path to ``ring_out_addr[14]`` at SS, with the
read-back's zero port slews and derates, in OpenSTA:

::

       0.54   12.66   37.98   69.13 v _61698_/Y (AO32x1_ASAP7_75t_R)
       0.49   14.78   35.82  104.95 v hold10444/Y (BUFx4_ASAP7_75t_R)
                     134.36  134.36   clock network delay (propagated)
                       5.58  139.94   library hold time
                             -34.96   slack (VIOLATED)

The same path in the session that writes the SS view:

::

       0.54   10.88   23.83   54.98 v _61698_/Y (AO32x1_ASAP7_75t_R)
       0.49   14.76   35.23   90.21 v hold10444/Y (BUFx4_ASAP7_75t_R)
                     134.38  134.38   clock network delay (propagated)
                       8.00  142.38   clock uncertainty
                       5.59  147.98   library hold time
                             -57.74   slack (VIOLATED)

The view leaves out the 8 ps of hold uncertainty of the flow's constraints,
so it asks 57.74 - 8 = 49.74 ps of hold for a falling ``ring_in_addr[14]``.
That is exactly the first entry of the view's table, which the read-back
uses, against the block's 34.96 ps:

::

    pin("ring_in_addr[14]") {
        related_pin : "ring_clk";
        timing_type : hold_rising;
        fall_constraint(template_42) {
     values("49.74,48.18,46.61,43.17,36.44,25.09,9.96,-9.75",\

The same session, with each input timed alone, gives
37.98 ps for the AO32x1, a slack of -42.99 ps and so 34.99 ps of hold.

At ``[14]`` and ``[15]`` the path to ``ring_out_addr`` is already the worst
hold path of the port in OpenSTA, so the whole 14.8 ps shows. At the other
bits the path to ``pending_addr`` needs more hold in OpenSTA, and the view
takes the larger of that path and the faster path to ``ring_out_addr``. It
therefore differs by 7 to 12 ps at ``[0]``, ``[1]``, ``[2]``, ``[5]``,
``[7]``, ``[8]``, ``[10]``, ``[11]`` and ``[12]``, and by under 0.7 ps at
``[3]``, ``[4]``, ``[6]``, ``[9]`` and ``[13]``. ``ring_in_kind[0]``
reaches ``ring_out_kind[0]`` through A2 and A3 of another AO32x1 on one net,
which gives its 10.9 ps of hold and 1.94 ps of setup. ``lane0_valid``,
``lane1_valid`` and ``dq_ready`` lose 3.7, 6.8 and 6.9 ps of hold slack in
the view's session when inputs switch together, which is their whole
difference. Their gates were not identified, and their worst paths have no
two inputs of one gate on one net.

The other suspects were ruled out along the path. Both sessions end at the
same register, the capture clock arrives at 134.36 and 134.38 ps with a pin
slew of 23.7 ps, and the library hold time is 5.58 and 5.59 ps. Both take the
early derate of 0.95 and the late derate of 1.05, and read the same SPEF (0.54
fF on the gate's output net). The views are written with one corner loaded
and without drivers on the ports, so no driver on ``ring_clk`` enters the
arcs. The hold tables are indexed by the slews at ``ring_clk`` and at the
data port, from 0 to 320 ps. The read-back drives neither port, so both
sessions see 0 ps at the ports, and the comparison reads the tables' first
entry without interpolation.

Figures
-------

Hold that the view asks beyond the routed block, from the read-back of run
V3. The scratch views were written by the same session with each input of a
gate timed alone, and read back by the same script against the same block
figures. They were not committed.

=========  ======================  ======================  ======================
Corner     ``ring_in_addr[14]``    ``ring_in_addr[15]``    All 1,157 inputs
           view / scratch (ps)     view / scratch (ps)     view / scratch (ps)
=========  ======================  ======================  ======================
SS         +14.78 / +0.03          +14.79 / +0.00          -0.15 to +14.79 /
                                                           -0.15 to +0.06
TT         +10.12 / +0.01          +10.11 / +0.01          -0.06 to +10.12 /
                                                           -0.06 to +0.12
FF         +7.42 / +0.03           +7.45 / +0.03           -0.05 to +7.45 /
                                                           -0.05 to +0.08
=========  ======================  ======================  ======================

The scratch views also bring the worst setup difference, at
``ring_in_kind[0]`` in the views, from +1.94, +1.77 and +2.59 ps to +0.15,
+0.11 and +0.11 ps at SS, TT and FF. Clock-to-output is the same in both.

Fix
---

The two inputs are one net, so they switch together, and the router allows
for that, while the kit's tables and sign-off's timer take each input
switching alone. The views now follow sign-off: the router's own setting for
such inputs stands in ``tools/views_timing.tcl`` (commit 2863aba), and the
views' script reads it before each Liberty view is written (b03bc70). In the
functional mode (flat SDC, SPEF, BUFx2 drivers, with the case analysis
removed so that the timer passes the gated clocks), release 1.0's block met
hold at ``ring_in_addr[14]`` and ``[15]`` by +74.7 and +73.6 ps at SS, so the
old views hid no failure.

Run V4 is the read-back of release 1.1's views, beside the sign-off run of
``make signoff`` on a clean checkout (run S8). Every view passed, and the
Liberty setup and hold figures now lie within 0.2 ps of the routed block, and
the clock-to-output figures within 0.5 ps (+0.04 to +0.46 ps at SS):

=========  ==========================  ==========================
Corner     Hold, view less block (ps)  Setup, view less block (ps)
=========  ==========================  ==========================
SS         -0.09 to +0.05              -0.06 to +0.10
TT         -0.14 to +0.07              -0.10 to +0.10
FF         -0.10 to +0.10              -0.05 to +0.15
=========  ==========================  ==========================

Not checked
-----------

No circuit simulation of an AO32x1 with A2 and A3 tied was run, so the
delay of the gate in silicon is not known. Where the block's own paths pass
such gates, the flow's repair and sign-off also time them differently, and
that was not compared. ``flow/cts.tcl`` has changed since the release, so
the layout stages would have rerun. ``make views`` and ``make views-check``
therefore ran with the routed database held (``make -o``), as ``make
signoff`` does.
