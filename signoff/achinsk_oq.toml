include = ["signoff/achinsk_oq.limits.toml", "signoff/achinsk_oq_block.toml"]
design = "design.json"

# release 3.0 at grade 1000, the specification's buffer_clk of 1000 ps, built from the
# RTL with its spare-cell islands; the layout is closed at grade 1100
[files]
synth = "build/achinsk_oq/synth/achinsk_oq.v"
def = "build/achinsk_oq/10_final.def"
gds = "build/achinsk_oq/achinsk_oq.gds"

# The period is set here although the constraints default to it, because the build
# exports BUFFER_PERIOD_PS for grade 1100 and the constraints would take it from there.
[[mode]]
name = "func"
sdc = ["constraints/achinsk_oq_func.sdc"]
vars = { BUFFER_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/achinsk_oq_shift.sdc"]
vars = { BUFFER_PERIOD_PS = "1000" }

[[mode]]
name = "capture"
sdc = ["constraints/achinsk_oq_capture.sdc"]
vars = { BUFFER_PERIOD_PS = "1000" }

# release goal: workload power, at SS and the limits' [power] settings
[[goal]]
figure = "power_mw"
max = 67.0

# spare inventory, committed for the integration guide
[[rebuilt]]
committed = "doc/achinsk_oq_spares.csv"
built = "build/achinsk_oq/views/achinsk_oq_spares.csv"
