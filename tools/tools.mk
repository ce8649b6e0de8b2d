# Tool commands of the Achinsk-OQ build

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route, one stage per session
PLACE_ROUTE = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Timer settings of the Liberty views, sourced by flow/views.tcl
export VIEW_TIMING_SETTINGS := tools/views_timing.tcl

# Versions, for the build records
TOOL_VERSIONS = gatesyn --version; laypnr -version
