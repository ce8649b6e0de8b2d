# ECO stages on a routed database
#
# An ECO opens the routed database of a base build (ECO_START), runs the change script
# ECO_CHANGE on it, and routes, extracts and saves the result in its own folder
# (ECO_BUILD) under the final names that the views, the checks and sign-off read. A
# metal-only change sets ECO_KEEP_FILL = 1, so that every cell and filler of the base
# stays, nothing is repaired, and only the changed nets are routed again, between the
# base's wires, which stay as they are.
#
# A change that also edits the RTL or the bench gives its patches as ECO_PATCHES, for
# patch -p1 on copies of rtl/ and tb/. The patched RTL is synthesized as the reference
# of the equivalence checks.
ECO_PATCHES ?=
ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SOURCE_STAMPS := $(ECO_DIR)/eco_stamps
ECO_DESIGN := $(ECO_SRC)/design.json

.PHONY: eco-sources eco-synth

# Stop before any stage when a change is asked for without its inputs
ifneq ($(filter eco eco-views eco-picture,$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_CHANGE)),)
$(error eco: no change script, give it as in make eco ECO_CHANGE=eco/NAME.tcl (and ECO_PATCHES="eco/NAME.patch ..." for its sources))
endif
endif
ifneq ($(filter eco-sources eco-synth,$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO_PATCHES)),)
$(error eco: no patches, give them as in make $(firstword $(filter eco-sources eco-synth,$(MAKECMDGOALS))) ECO_PATCHES="eco/NAME.patch eco/NAME_bench.patch")
endif
endif

# Patched copies of the RTL and the bench
INPUTS_eco_sources := $(ECO_PATCHES) design.json scripts/eco_design.py $(RTL_FILES) $(wildcard tb/*.sv tb/*.f)

$(ECO_SOURCE_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(INPUTS_eco_$*); do \
	  if [ -f $$file ]; then sha256sum $$file; else echo "missing $$file"; fi; \
	done > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "make: inputs of eco $* changed"; fi

eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_SOURCE_STAMPS)/sources.sha
	@echo "eco: patching copies of rtl/ and tb/ in $(ECO_SRC)"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -F0 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py design.json $(ECO_SRC) > $@.new && mv $@.new $@

# Synthesis of the patched RTL, the reference for the equivalence checks
ECO_NETLIST := $(ECO_DIR)/synth/$(DESIGN_NAME).v
eco_rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

eco-synth: eco-sources
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_DIR) RTL_FILES="$(eco_rtl_files)"

ECO_START ?= build/$(DESIGN_NAME)
ECO_BUILD ?= build/$(DESIGN_NAME)_eco
ECO_CHANGE ?=
ECO_KEEP_FILL ?= 1
ECO_STAMPS := $(ECO_BUILD)/eco_stamps
ECO_HELD := $(addprefix -o ,$(addprefix $(ECO_BUILD)/,10_final.odb 10_final.def))
eco_stage_env = RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD)/reports ECO_START_DIR=$(ECO_START) \
  ECO_CHANGE=$(ECO_CHANGE) ECO_KEEP_FILL=$(ECO_KEEP_FILL) SCAN_CHAIN_FILE=$(ECO_BUILD)/scan_chains.txt

INPUTS_eco_place := flow/eco.tcl $(ECO_CHANGE) $(FLOW_COMMON) $(SDC_FILES) $(ECO_START)/10_final.odb $(ECO_START)/scan_chains.txt \
  $(ECO_START)/views/$(DESIGN_NAME)_spares.csv
INPUTS_eco_scratch := flow/eco_scratch.tcl $(FLOW_COMMON) $(ECO_BUILD)/11_eco_place.odb
INPUTS_eco_splice := scripts/eco_splice.py $(ECO_BUILD)/11_eco_place.def $(ECO_BUILD)/12_eco_scratch.def $(ECO_BUILD)/eco_route.txt
ifeq ($(ECO_KEEP_FILL),1)
INPUTS_eco_route := flow/eco_route.tcl $(FLOW_COMMON) $(SDC_FILES) $(ECO_BUILD)/13_eco_spliced.def
else
INPUTS_eco_route := flow/eco_route.tcl $(FLOW_COMMON) $(SDC_FILES) $(ECO_BUILD)/11_eco_place.odb
endif

$(ECO_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(INPUTS_eco_$*); do \
	  if [ -f $$file ]; then sha256sum $$file; else echo "missing $$file"; fi; \
	done > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "make: inputs of eco $* changed"; fi

.PHONY: eco eco-views eco-picture

# The rules of the ECO's own stages stand only in the make that builds the base,
# not in the one that reads the ECO's folder as its build.
ifneq ($(RESULTS_DIR),$(ECO_BUILD))
eco: $(ECO_BUILD)/10_final.odb

$(ECO_STAMPS)/place.sha: | $(ECO_START)/10_final.odb $(ECO_START)/views/$(DESIGN_NAME)_spares.csv

# Write the base's spare inventory, from which the change script takes its spares, when
# the base's views have not
$(ECO_START)/views/$(DESIGN_NAME)_spares.csv: $(ECO_START)/10_final.odb
	@$(MAKE) --no-print-directory spare-inventory BUILD=$(ECO_START)
$(ECO_STAMPS)/scratch.sha: | $(ECO_BUILD)/11_eco_place.odb
$(ECO_STAMPS)/splice.sha: | $(ECO_BUILD)/12_eco_scratch.def
ifeq ($(ECO_KEEP_FILL),1)
$(ECO_STAMPS)/route.sha: | $(ECO_BUILD)/13_eco_spliced.def
else
$(ECO_STAMPS)/route.sha: | $(ECO_BUILD)/11_eco_place.odb
endif

$(ECO_BUILD)/11_eco_place.odb: $(ECO_STAMPS)/place.sha
	@test -n "$(ECO_CHANGE)" || { echo "eco: no change script; give ECO_CHANGE"; exit 1; }
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@cp $(ECO_START)/scan_chains.txt $(ECO_BUILD)/scan_chains.txt
	@echo "make: stage eco with $(ECO_CHANGE)"
	$(eco_stage_env) $(PLACE_ROUTE) flow/eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco.log

# A metal-only change is routed in a scratch copy, between the base's wires, and
# spliced into the layout
$(ECO_BUILD)/12_eco_scratch.def: $(ECO_STAMPS)/scratch.sha
	@echo "make: stage eco_scratch"
	$(eco_stage_env) $(PLACE_ROUTE) flow/eco_scratch.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_scratch.log

$(ECO_BUILD)/13_eco_spliced.def: $(ECO_STAMPS)/splice.sha
	@echo "make: stage eco_splice"
	python3 scripts/eco_splice.py $(ECO_BUILD)/11_eco_place.def $(ECO_BUILD)/12_eco_scratch.def \
	  $(ECO_BUILD)/eco_route.txt $@ 2>&1 | tee $(ECO_BUILD)/logs/eco_splice.log

$(ECO_BUILD)/10_final.odb: $(ECO_STAMPS)/route.sha
	@echo "make: stage eco_route"
	$(eco_stage_env) $(PLACE_ROUTE) flow/eco_route.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_route.log

$(ECO_BUILD)/10_final.def: $(ECO_BUILD)/10_final.odb

# GDS and hand-off views of the ECO layout
eco-views: eco
	@$(MAKE) --no-print-directory views BUILD=$(ECO_BUILD) $(ECO_HELD)

# Picture of the ECO layout, for runs/ unless ECO_PICTURE names another file
ECO_PICTURE ?= runs/layout.png

eco-picture: eco-views
	@$(MAKE) --no-print-directory layout-picture BUILD=$(ECO_BUILD) $(ECO_HELD) LAYOUT_PICTURE=$(ECO_PICTURE)
endif
