# Netlist for the scan shift simulation

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "scan netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(SCAN_NETLIST)"
