First sign-off run on the routed layout
=======================================

Run S1 ran the sign-off command's logic, timing, layout and decks groups on
the routed layout of run F3 (RTL of commit 2f18384, flow of commit 38d6d5d).
The function group was left out because the bench did not pass yet.

Passed: size, structure, equivalence, RTL match, placement, macros, grid,
routing, parasitics, corners, electrical, sdc, constrained, DRC and LVS.

Failed, with the report's lines:

* crossings: ``4092 crossings with no [[crossing]] entry`` in func, among
  them ``fabric_rst_n (asynchronous) to u_skid0.entry_valid``. Timing showed
  the path ``fabric_rst_n -> OA222x2 -> ... -> u_skid0.entry_valid/D``:
  synthesis had folded the reset synchronizer's test-mode select into every
  register's reset logic, where the case analysis of test_mode could not block
  it. The select is now built from kit cells in ``oq_reset_sync`` (commit
  de8ac30), and the configuration lists each crossing with its scheme.
* slack: ``hold/shift/SS: -0.25474 ns ... u_ring_node.fabric_request_toggle
  to u_ring_node.u_fabric_registers.u_request_sync.first_stage/D; 189 of
  21107 endpoints miss``. The flow repaired hold only with its functional
  constraints.
* clocks: ``slew/func/TT: 62.416 ps (at most 60),
  u_drain.output_header_q[3]/CLK; 1 of 10913 pins over``.
* exceptions: ``4 of 36 exceptions have no reason``.
* power and ir did not run: the workload's last line carried a time stamp in
  front of ``BENCH PASS``.

The exceptions audit took 95 minutes, because in the test modes every
functional port had its own bound. The test-mode port constraints were
rewritten afterwards.
