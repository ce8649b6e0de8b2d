Early sign-off of the test modes
================================

The first early sign-off run (E1) on the global placement failed in two ways.

* constrained: scan_clk in func, and ring_clk in shift and capture, had no
  input delay. Each idle clock port now has case analysis 0 in its modes,
  with the reason written above it.
* sdc: the limits give port budgets for the functional mode only, so the
  input and output delays in shift and capture matched no budget. In the
  test modes the functional ports are now bounded as asynchronous tester
  ports by the scan period, with no hold check.

Drivers and loads also failed, because the specification names none. The
configuration now gives BUFx2_ASAP7_75t_R and 4 fF for every port, as the
plan does. The repeat (E2) passed lock, placement, exceptions, sdc and
constrained.

The port-wide bounds made the early run slow: 16 minutes against 4.5, most
of it in the shift and capture audits.
