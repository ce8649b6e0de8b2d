FREE_MIN ECO on the routed database of release 1.1
===================================================

Release 1.2 adds FREE_MIN by an ECO on the routed 1.1 database (specification,
section Free-pointer watermark ECO). Runs W1 to W4 are ``make eco-views`` in
the working build, each from the same start: ``build/achinsk_oq/10_final.odb``,
which make rebuilt from the 1.1 RTL and scripts at 8 threads with the same
DEF as run S8. The netlist change, placement and repair took about two
minutes, and detailed routing under a minute. Detailed routing finished clean
in every run that reached it::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO LPN-0001] detailed_route: wall 6.45 s, cpu 18.20 s, peak 1067 MB

W1: the gates of the plan as first written
-------------------------------------------

Commit dc52160 added 70 cells. Each new register took the scan-enable and
clock leaves of its count register. The project's floorplan and scan check
failed on the scan enable::

    chains: scan enable: FAIL: largest scan enable net drives 38 flops, at most 32

The worst buffer_clk setup path of 1.1 still ends at ``free_count_q[11]``, and
it lost 5.2 ps to the new loads on the count registers' outputs (flow timing,
extracted, SS). The reset ports' paths into ``read_data``, bounded at 800 ps,
lost 60.7 ps: the old logic's last inverter now drove a wire to an
``AO21x1`` placed among the new cells (12.4 ps became 32.4 ps), and the
``AO21x1`` added 35.7 ps.

W2: taps and a scan-enable buffer
---------------------------------

The count registers were tapped by one ``BUFx2`` each, placed beside them. A
first try gave each new register the nearest scan-enable leaf that had room.
The leaves near the free list were all full, so the chosen leaves lay 30 to
200 um away, and the run was stopped in routing. The new registers then
got a scan-enable buffer of their own, fed from the trunk net of the count
registers' leaf buffer (83 cells). At global route the reset port paths into
``read_data`` missed their bound by 21.2 ps in the flow's own mode (where
``test_mode`` is free), because the ``AO21x1`` cells still stood among the new
cells. The run was stopped there.

W3: read ORs beside their registers
-----------------------------------

Each ``AO21x1`` was held beside its ``read_data`` register during placement, so
the old logic reaches it on its old wire and the long wire is on FREE_MIN's
own bit. The run routed and extracted cleanly, but sign-off's frozen check
could not read the netlist::

    ERROR: Cannot add cell `\eco_free_min_borrow_0' because a signal with the same name was already created

Gates and nets had been given the same names, which one Verilog name space
cannot hold.

W4: gates named apart from nets
-------------------------------

Commit b6d2375 renamed the gates. The layout is W3's, cell for cell. The
removed filler cells were named under ``except`` in the frozen table, and
sign-off failed that item, because its frozen check does not count fill among
the start cells::

    FAIL  frozen       5 of 6 items passed, 360 s
            fail listed: 1 frozen.except names that match no change: FILLER_*

The exception was taken out (commit 90797dd), and the other five items of the
frozen check passed.

Before and after
----------------

A comparison of the two DEFs (components and routed nets) gives the ECO's
extent. No start cell moved, changed size or changed status. The 514 removed
cells are all filler cells under the new cells, and 291,016 were put back
under their own names.

==================================  ======  ==================================
Figure                              W4      Plan
==================================  ======  ==================================
Cells added                         154     at most 160
  logic                             83      83
  repair (hold buffers)             19      about 20
  fill in one-site gaps             52      about 50
Start cells moved or resized        0       0
Start nets with new wiring          58      about 60
New nets                            102
==================================  ======  ==================================

Flow timing after extraction, in ps (worst slack of each group):

=========================  =================  =============  =============
Group, mode                Check              1.1 (S8)       1.2 (W4)
=========================  =================  =============  =============
fabric_clk, flow           setup SS / hold    81.2 / 7.9     81.2 / 7.9
buffer_clk, flow           setup SS / hold    32.4 / 13.2    35.5 / 13.2
ring_clk, flow             setup SS / hold    1331.0 / 9.8   1331.0 / 9.8
Reset and test ports,      setup SS           81.7           61.4
flow (800 ps bound)
Reset ports, capture       setup SS           93.0           72.7
scan_clk, capture          hold               4.8            4.8
=========================  =================  =============  =============

The buffer_clk figure rose because the clock leaves that the new registers
joined were routed again, and the count registers' capture clock arrived a
little later. The new paths have room: FREE_MIN to FREE_MIN through the
borrow chain 158.2 ps of setup at SS, and the worst new hold path 30.3 ps at
FF, after 19 delay buffers on the count-to-watermark paths.

The project's own checks passed on W4's layout: scan shift 16 of 16 (the five
buffer chains 632 or 633 flops), reset in four states 10 of 10, clock
measurement 6 of 6 (insertion 327.5 / 307.4 ps, skew 22.7 / 28.4 ps, fabric /
buffer, against 327.5 / 307.2 and 22.7 / 28.5 in 1.1), SLVT 0%, floorplan and
scan 47 of 47, shift-mode hold cuts, controller simulation and random start
on the patched sources.
