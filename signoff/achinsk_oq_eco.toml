include = ["signoff/achinsk_oq.limits.toml", "signoff/achinsk_oq_block.toml"]
design = "build/eco/src/design.json"

# release 2.1: STATUS single seen and write-one-to-clear flags, made in metal on the
# spare cells of release 2.0
[files]
synth = "build/eco/synth/achinsk_oq.v"
def = "build/achinsk_oq_eco/10_final.def"
gds = "build/achinsk_oq_eco/achinsk_oq.gds"

# the change may use M1 to M4 and V1 to V3, so every upper layer is held
[frozen]
start = "build/achinsk_oq/10_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# limits of the change, from the plan's count of its cells and nets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 33

# spare inventory after the change, committed for the integration guide
[[rebuilt]]
committed = "doc/achinsk_oq_spares.csv"
built = "build/achinsk_oq_eco/views/achinsk_oq_spares.csv"

# change list of the change script, committed as the record of the change
[[rebuilt]]
committed = "eco/status_clear_changes.csv"
built = "build/achinsk_oq_eco/eco_changes.csv"
