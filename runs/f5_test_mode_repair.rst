Repair in the test modes
========================

Run S1 found 189 hold misses in shift at every corner (worst -254.7 ps, from
``u_ring_node.fabric_request_toggle`` into the fabric register bank's request
synchronizer, and in the clock controllers' own flops), because the flow
repaired hold with its own functional constraints alone.

Run F5 (RTL of commit de8ac30, flow of commit 79cf59c) times capture and
shift in scenes of their own beside the flow's mode, at every corner of the
session, so that repair after the tree and at global route works on all of
them at once. In shift, the crossings carry nothing that a flop captures,
because every scan flop takes its scan input, and only their hold checks are
cut, each with its reason. The functional ports in shift take tester delays
on scan_clk, halfway through its cycle, in place of a bound on every port,
and the early sign-off run dropped from 16 to about 10 minutes.

==============================  ===============  ===============
Figure                          F3 and S1        F5
==============================  ===============  ===============
Hold in shift, sign-off, SS     -254.7 ps        met (timing group
                                                 passed, 63 items)
Setup, flow mode, SS            +82.3 / +81.2    +80.2 / +31.8
Hold, flow mode                 +4.9             +4.2
Cells after routing             52,099           51,892
==============================  ===============  ===============

The layout of F5 is byte-identical to a rerun from a clean build folder.
