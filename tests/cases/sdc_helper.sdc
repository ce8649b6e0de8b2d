# Functional mode with port budgets from procedures
create_clock -name fabric_clk -period 800 [get_ports {fabric_clk}]
proc lane_budget {clock} {
  list -clock $clock
}
set_input_delay {*}[lane_budget fabric_clk] -max 400 [get_ports {lane0_valid}]
set_output_delay {*}[at_mean_arrival fabric_clk] -max 360 [get_ports {lane0_credit}]
