# Functional mode naming a clock gate that the routed netlist lacks
create_clock -name fabric_clk -period 800 [get_ports {fabric_clk}]
set_case_analysis 0 [get_ports {test_mode}]
set_case_analysis 0 [get_pins {u_fabric_occ.u_clock_mux.u_gate2.u_icg/ENA}]
