include = ["signoff/achinsk_oq.limits.toml", "signoff/achinsk_oq_block.toml"]
design = "design.json"

# release 2.0, built from the RTL, with its spare-cell islands
[files]
synth = "build/achinsk_oq/synth/achinsk_oq.v"
def = "build/achinsk_oq/10_final.def"
gds = "build/achinsk_oq/achinsk_oq.gds"

# spare inventory of release 2.0, every spare unused, committed beside that of 2.1
[[rebuilt]]
committed = "doc/achinsk_oq_spares_base.csv"
built = "build/achinsk_oq/views/achinsk_oq_spares.csv"
