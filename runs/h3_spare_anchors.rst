Spare islands placed for coverage
=================================

Runs H3 and H4 rebuild the grade-1100 layout of H2 from the spare stage
onwards with two ways of anchoring the islands. Coverage is the Manhattan
distance from each register to the nearest spare flop of its domain, at most
60 um.

H3: each island at its part's centre of coverage
------------------------------------------------

Each island took the register nearest the point that minimises the longest
distance to its own part's registers, in place of the centroid. It failed
badly::

    coverage: fabric: FAIL: 101.7 um at most (limit 60), from u_cell_queue.entry_header[7][13] to island fabric_skid_0
    coverage: buffer: FAIL: 77.3 um at most (limit 60), from u_cell_queue.cell_header[2] to island buffer_front_0

A unit's registers are not one cluster. The front-buffer islands take the
cell queue and the front buffer's registers, which lie both at the south edge
and far to the north, so the island went to the empty middle (fabric front
from (73.7, 16.6) to (53.5, 99.2) um) and the entries at the south lost their
spare flops. The centroid weights the mass of the registers, which is why it
did better.

H4: the domain's anchors moved together
---------------------------------------

Coverage counts to any island of the domain, so the anchors of a domain are
now placed together. They start at the centroids (as in 2.0). A round of
centring gives each register to its nearest anchor and moves each anchor to
the register nearest the middle of its registers' spread along both
diagonals. Centring alone stopped with three buffer islands crowded at the
north, so each step also tries every anchor on the farthest register,
centres twice, and keeps the best. Each island then takes the point nearest
its own unit's centroid. The spare stage reported, at global placement::

    spares: fabric domain, longest distance to an anchor 51.8 um at the centroids, 40.6 um after 3 steps
    spares: buffer domain, longest distance to an anchor 61.9 um at the centroids, 40.3 um after 1 steps
    spares: ring domain, longest distance to an anchor 20.3 um at the centroids, 17.9 um after 0 steps

On the routed layout::

    coverage: fabric: pass: 39.6 um at most (limit 60)
    coverage: buffer: pass: 36.7 um at most (limit 60)
    coverage: ring: pass: 15.7 um at most (limit 60)

One island now stands away from its unit: ``buffer_scheduler_0`` went to
(54.7, 96.2) um, between the front buffer and the queues, because the
optimum wants an anchor there and no unit's centroid is nearer. The island
names therefore say which unit an island started from, and the inventory
gives every spare's place.

================================  ============  ============  ============
Figure (flow, extracted)          H2            H3            H4
================================  ============  ============  ============
Setup fabric / buffer, SS, ps     +75.2 / +39.9 +62.1 / +34.1 +50.0 / +32.1
Hold, all flow groups, ps         +9.1          +10.3         +7.1
Router violations                 0             0             0
Coverage fabric / buffer / ring   50.1 / 60.4   101.7 / 77.3  39.6 / 36.7
(um)                              / 17.7        / 15.8        / 15.7
================================  ============  ============  ============

H4 has 55,231 standard cells without fill, 1,020 of them spares, against
54,741 for the 2.1 layout: 490 more cells of logic (387 buffers, 102 gates
and the single-seen flop), and 8,028 um2 against 7,950 um2. The die stays
116.10 x 232.20 um at 53.8% utilization at the floorplan.
