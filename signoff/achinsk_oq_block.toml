# Achinsk-OQ: settings that every layout and speed grade of the block share

# own simulation models, written from the macros' Liberty views
[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# drivers and loads of every port, as the plan gives them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# test modes, capture: the functional ports keep their budgets; the ring domain runs on scan_clk
[[timing.port]]
name = "lane*"
modes = ["capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "pm_*"
modes = ["capture"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "dq_*"
modes = ["capture"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "rel_*"
modes = ["capture"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "ring_in_*"
modes = ["capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["capture"]
output_ns = [0.0, 2.0]

# test modes, shift: the tester drives the functional inputs and strobes the outputs halfway through each scan_clk cycle
[[timing.port]]
name = "lane*"
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [5.0, 5.0]

[[timing.port]]
name = "pm_*"
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [5.0, 5.0]

[[timing.port]]
name = "dq_*"
modes = ["shift"]
input_ns = [5.0, 5.0]
output_ns = [5.0, 5.0]

[[timing.port]]
name = "rel_*"
modes = ["shift"]
input_ns = [5.0, 5.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [5.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [5.0, 5.0]

# scan chains are stitched in layout; functional mode holds scan_en low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cell_queue.buffer_blocked", "u_cell_queue.fabric_blocked", "u_ring_node.buffer_request_toggle", "u_ring_node.fabric_request_toggle", "u_ring_node.u_buffer_registers.acknowledge_toggle", "u_ring_node.u_fabric_registers.acknowledge_toggle"]
reason = "front-path block states and the ring's request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_buffer_reset_sync.released", "u_fabric_reset_sync.released"]
to = ["u_ring_node.u_buffer_reset_sync.first_stage", "u_ring_node.u_fabric_reset_sync.first_stage"]
reason = "the buffer and fabric domains' synchronized resets, each into a two-flop synchronizer in the ring domain, which holds a ring request until its target domain is out of reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cell_queue.write_gray", "u_cell_queue.read_gray"]
gated_by = ["u_cell_queue.fabric_clearing", "u_cell_queue.buffer_clearing"]
reason = "Gray pointers of the cell queue; each synchronizer is cleared while its side clears the front path"

[[crossing]]
scheme = "qualified"
from = ["u_cell_queue.entry_slot", "u_cell_queue.entry_header"]
to = ["u_cell_queue.cell_slot", "u_cell_queue.cell_header"]
reason = "a queue entry is read only once the synchronized write pointer covers it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_data", "u_ring_node.held_offset", "u_ring_node.held_write"]
reason = "the held ring request is taken once its request toggle has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_buffer_registers.read_data", "u_ring_node.u_fabric_registers.read_data"]
to = ["u_ring_node.response_data"]
reason = "the held read data is taken once the acknowledge toggle has passed the synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n", "buffer_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port enters only reset synchronizers in functional mode"

# test modes
[[crossing]]
scheme = "other"
from = ["fabric_rst_n", "buffer_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test modes the reset ports bypass the synchronizers, and the tester holds them steady through the capture pulses"

[[crossing]]
scheme = "static"
from = ["lane*", "pm_slot_grant", "dq_ready", "rel_*", "ring_in_*"]
modes = ["capture"]
reason = "in capture the tester holds every functional input steady from the end of shift through the capture pulses"
