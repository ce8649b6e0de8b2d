# Tool commands of the Achinsk-OQ build

# Synthesis
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route, one stage per session
PLACE_ROUTE = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Versions, for the build records
TOOL_VERSIONS = gatesyn --version; laypnr -version
