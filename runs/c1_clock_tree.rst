First clock tree
================

Run C1 built the first clock tree on the placement of run P1.

The tree builder had copied the clock controllers' OR gates, and the first
way of hanging each macro's clock pin on a leaf walked buffers down from the
controller. Half the tree was not found, and the link memory's clock went to
a leaf 127 um away, with 366 ps of wire to ``u_queue_mgr.u_link_ram`` and
buffer_clk setup at -215.8 ps on 522 endpoints.

The fix notes, before the tree is built, the register nearest each macro
clock pin on the same net, and after the tree hangs the pin on that
register's leaf (3 to 17 um away). The tree is built without gate copies, so
that each domain keeps one clock mux.

==========================  ====================  ==============
Figure                      Before                After
==========================  ====================  ==============
buffer_clk setup after tree  -215.8 ps (522 ends)  +37.6 ps
fabric_clk setup after tree  +128.2 ps             +50.1 ps
hold after tree              -57.3 ps (7 ends)     met
==========================  ====================  ==============

After the fix the tree report gave 303 to 313 ps of insertion and 9.5 ps of
skew on fabric_clk, 299 to 305 ps and 6.1 ps on buffer_clk.
