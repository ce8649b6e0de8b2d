# Achinsk-OQ egress output-queue buffer manager: limits of the specification
kind = "block"
kit = "asap7"

# planned size is about 50,000 placed instances; ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeregfile_128x64 = 4.0, fakeram7_2048x39 = 3.0 }

# fast clocks: functional, and at-speed capture; in shift they still run the clock controllers
[[timing.clock]]
name = "fabric_clk"
modes = ["func", "shift", "capture"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "buffer_clk"
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# test clock: shift, and the ring domain's capture
[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

# fabric lanes (west edge): valids, beats and headers in; credits out
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.360]

# packet memory (east edge): slot grant in; drain bus out
[[timing.port]]
name = "pm_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.350]

# egress MAC descriptors (east edge): valid/ready
[[timing.port]]
name = "dq_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# egress MAC cell releases (east edge)
[[timing.port]]
name = "rel_*"
modes = ["func"]
input_ns = [0.0, 0.450]

# register ring (north edge)
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

# sustained workload: one cell in and one out every two buffer_clk cycles
[[goal]]
figure = "bench_enqueue_gbps"
min = 256.0

[[goal]]
figure = "bench_dequeue_gbps"
min = 256.0

# outline at the 54% starting utilization, frozen with the RTL: synthesized cells
# and the six macros over the core less the keep-out give a die 115.94 um wide at
# 2:1, which is 116.10 x 232.20 um on the 0.54 um floorplan grid
[[goal]]
figure = "die_area_um2"
max = 26960.0
