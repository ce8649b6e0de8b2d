include = ["signoff/achinsk_oq.limits.toml", "signoff/achinsk_oq_block.toml"]
design = "build/eco/src/design.json"

# release 1.2: FREE_MIN added by an ECO on the routed database of release 1.1
[files]
synth = "build/eco/synth/achinsk_oq.v"
def = "build/achinsk_oq_eco/10_final.def"
gds = "build/achinsk_oq_eco/achinsk_oq.gds"

[frozen]
start = "build/achinsk_oq/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# limits of the ECO, from the plan's estimate of the cells and nets that it changes
[[goal]]
figure = "cells_added"
max = 110

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 300
