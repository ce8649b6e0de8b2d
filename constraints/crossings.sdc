# Clock-domain crossings of Achinsk-OQ

# Every crossing ends in a two-flop synchronizer or in a register that takes data held
# under a synchronized handshake. Each is bounded by the period of the faster of its
# two clocks, measured without clock latency, and has no hold check. The ring domain
# runs on ring_clock, which is scan_clk in capture.

# Cell queue, fabric to buffer
# The Gray write pointer and the fabric side's front-path state enter their
# synchronizers in the buffer clock.
set_max_delay -ignore_clock_latency 800 -from [get_clocks fabric_clk] -to [get_pins {u_cell_queue.u_write_pointer_sync.first_stage*/D u_cell_queue.u_fabric_block_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins {u_cell_queue.u_write_pointer_sync.first_stage*/D u_cell_queue.u_fabric_block_sync.first_stage*/D}]
# A queue entry is written in the fabric clock and read in the buffer clock only after
# the write pointer that covers it has passed its synchronizer.
set_max_delay -ignore_clock_latency 800 -from [get_clocks fabric_clk] -to [get_pins {u_cell_queue.cell_slot*/D u_cell_queue.cell_header*/D}]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins {u_cell_queue.cell_slot*/D u_cell_queue.cell_header*/D}]

# Cell queue, buffer to fabric
# The Gray read pointer and the buffer side's front-path state enter their
# synchronizers in the fabric clock.
set_max_delay -ignore_clock_latency 800 -from [get_clocks buffer_clk] -to [get_pins {u_cell_queue.u_read_pointer_sync.first_stage*/D u_cell_queue.u_buffer_block_sync.first_stage*/D}]
set_false_path -hold -from [get_clocks buffer_clk] -to [get_pins {u_cell_queue.u_read_pointer_sync.first_stage*/D u_cell_queue.u_buffer_block_sync.first_stage*/D}]

# Register ring, ring to buffer
# The request toggle enters its synchronizer, and the held request is taken by the
# buffer-domain registers once the toggle has passed it.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks $ring_clock] -to [get_pins u_ring_node.u_buffer_registers.*/D]
set_false_path -hold -from [get_clocks $ring_clock] -to [get_pins u_ring_node.u_buffer_registers.*/D]

# Register ring, ring to fabric
# The same handshake serves the lane counters in the fabric clock.
set_max_delay -ignore_clock_latency 800 -from [get_clocks $ring_clock] -to [get_pins u_ring_node.u_fabric_registers.*/D]
set_false_path -hold -from [get_clocks $ring_clock] -to [get_pins u_ring_node.u_fabric_registers.*/D]

# Register ring, buffer to ring
# The acknowledge toggle enters its synchronizer, and the held read data is taken
# into the response once the acknowledge has passed it.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks buffer_clk] -to [get_pins {u_ring_node.u_buffer_acknowledge_sync.first_stage*/D u_ring_node.response_data*/D}]
set_false_path -hold -from [get_clocks buffer_clk] -to [get_pins {u_ring_node.u_buffer_acknowledge_sync.first_stage*/D u_ring_node.response_data*/D}]

# Register ring, fabric to ring
# The same for the lane counters.
set_max_delay -ignore_clock_latency 800 -from [get_clocks fabric_clk] -to [get_pins {u_ring_node.u_fabric_acknowledge_sync.first_stage*/D u_ring_node.response_data*/D}]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins {u_ring_node.u_fabric_acknowledge_sync.first_stage*/D u_ring_node.response_data*/D}]
