include = ["signoff/achinsk_oq.limits.toml", "signoff/achinsk_oq_block.toml"]

# The design description is design.json with buffer_clk's target at 0.909 ns and the
# bench's period at 0.908 ns, written by make grade-designs. The bench times half periods
# on a 1 ps grid, so at 0.909 ns it would run at 910 ps and read 281.3 Gb/s.
design = "build/grade1100/design.json"

# release 3.0 at grade 1100, buffer_clk at 909 ps, on the same layout as grade 1000
[files]
synth = "build/achinsk_oq/synth/achinsk_oq.v"
def = "build/achinsk_oq/10_final.def"
gds = "build/achinsk_oq/achinsk_oq.gds"

[[mode]]
name = "func"
sdc = ["constraints/achinsk_oq_func.sdc"]
vars = { BUFFER_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/achinsk_oq_shift.sdc"]
vars = { BUFFER_PERIOD_PS = "909" }

[[mode]]
name = "capture"
sdc = ["constraints/achinsk_oq_capture.sdc"]
vars = { BUFFER_PERIOD_PS = "909" }

# grade goals: the workload's throughput at the faster buffer_clk, and its power at SS
# and the limits' [power] settings
[[goal]]
figure = "bench_enqueue_gbps"
min = 281.6

[[goal]]
figure = "bench_dequeue_gbps"
min = 281.6

[[goal]]
figure = "power_mw"
max = 73.7

# spare inventory, committed for the integration guide
[[rebuilt]]
committed = "doc/achinsk_oq_spares.csv"
built = "build/achinsk_oq/views/achinsk_oq_spares.csv"
