# Functional mode that reads the project's crossings file
create_clock -name fabric_clk -period 800 [get_ports {fabric_clk}]
create_clock -name buffer_clk -period 1000 [get_ports {buffer_clk}]
source constraints/crossings.sdc
