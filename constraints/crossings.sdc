# Clock-domain crossings of Achinsk-OQ

# Every crossing ends in a two-flop synchronizer or in a register that takes data held
# under a synchronized handshake. Each is bounded by the period of the faster of its
# two clocks, measured without clock latency, and has no hold check. The ring domain
# runs on ring_clock, which is scan_clk in capture. In shift the crossings carry
# nothing that a flop captures, and only their hold checks are cut.

# Registers outside the buffer-domain bank that take the held request
# A STATUS write clears double seen, which the queue manager holds.
set held_request_pins [get_pins u_queue_mgr.double_seen_q*/D]

if {$sdc_mode ne "shift"} {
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
  set_max_delay -ignore_clock_latency $buffer_period -from [get_clocks $ring_clock] -to [get_pins u_ring_node.u_buffer_registers.*/D]
  set_false_path -hold -from [get_clocks $ring_clock] -to [get_pins u_ring_node.u_buffer_registers.*/D]
  set_max_delay -ignore_clock_latency $buffer_period -from [get_clocks $ring_clock] -to $held_request_pins
  set_false_path -hold -from [get_clocks $ring_clock] -to $held_request_pins

  # Register ring, ring to fabric
  # The same handshake serves the lane counters in the fabric clock.
  set_max_delay -ignore_clock_latency 800 -from [get_clocks $ring_clock] -to [get_pins u_ring_node.u_fabric_registers.*/D]
  set_false_path -hold -from [get_clocks $ring_clock] -to [get_pins u_ring_node.u_fabric_registers.*/D]

  # Register ring, buffer to ring
  # The acknowledge toggle and the domain's reset enter their synchronizers, and the
  # held read data is taken into the response once the acknowledge has passed it.
  set_max_delay -ignore_clock_latency $buffer_period -from [get_clocks buffer_clk] -to [get_pins {u_ring_node.u_buffer_acknowledge_sync.first_stage*/D u_ring_node.u_buffer_reset_sync.first_stage*/D u_ring_node.response_data*/D}]
  set_false_path -hold -from [get_clocks buffer_clk] -to [get_pins {u_ring_node.u_buffer_acknowledge_sync.first_stage*/D u_ring_node.u_buffer_reset_sync.first_stage*/D u_ring_node.response_data*/D}]

  # Register ring, fabric to ring
  # The same for the lane counters.
  set_max_delay -ignore_clock_latency 800 -from [get_clocks fabric_clk] -to [get_pins {u_ring_node.u_fabric_acknowledge_sync.first_stage*/D u_ring_node.u_fabric_reset_sync.first_stage*/D u_ring_node.response_data*/D}]
  set_false_path -hold -from [get_clocks fabric_clk] -to [get_pins {u_ring_node.u_fabric_acknowledge_sync.first_stage*/D u_ring_node.u_fabric_reset_sync.first_stage*/D u_ring_node.response_data*/D}]
} else {
  # Crossings in shift
  # Every flop that ends a crossing is a scan flop in a chain, and in shift it takes
  # its scan input, so a path from another domain ends at a D pin that captures
  # nothing. All domains then run on scan_clk, but each reaches it through its own
  # controller and tree: the ring domain's flops see it about 250 ps before the fast
  # domains', and the two fast domains can differ by a few tens of ps. Cut the hold
  # check of these paths, which no flop sees, and leave their setup timed against
  # the scan period.

  # Register ring, ring to buffer and fabric
  # The request toggles and the held request reach both register banks.
  set_false_path -hold -from [get_cells {u_ring_node.held_* u_ring_node.buffer_request_toggle* u_ring_node.fabric_request_toggle*}] -to [get_pins {u_ring_node.u_buffer_registers.*/D u_ring_node.u_fabric_registers.*/D}]
  set_false_path -hold -from [get_cells u_ring_node.held_*] -to $held_request_pins

  # Cell queue, fabric to buffer
  # The Gray write pointer, the fabric side's front-path state and the queue entries.
  set_false_path -hold -from [get_cells {u_cell_queue.write_gray* u_cell_queue.fabric_blocked* u_cell_queue.entry_*}] -to [get_pins {u_cell_queue.u_write_pointer_sync.first_stage*/D u_cell_queue.u_fabric_block_sync.first_stage*/D u_cell_queue.cell_slot*/D u_cell_queue.cell_header*/D}]

  # Cell queue, buffer to fabric
  # The Gray read pointer and the buffer side's front-path state.
  set_false_path -hold -from [get_cells {u_cell_queue.read_gray* u_cell_queue.buffer_blocked*}] -to [get_pins {u_cell_queue.u_read_pointer_sync.first_stage*/D u_cell_queue.u_buffer_block_sync.first_stage*/D}]
}
