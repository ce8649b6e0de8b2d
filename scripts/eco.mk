# Release 1.2: FREE_MIN by an ECO on the routed database of release 1.1

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/eco_stamps

ECO_PATCHES := eco/free_min.patch $(wildcard eco/free_min_bench.patch)
ECO_DESIGN := $(ECO_SRC)/design.json

.PHONY: eco-sources

# Patched copies of the RTL and the bench
INPUTS_eco_sources := $(ECO_PATCHES) design.json scripts/eco_design.py $(RTL_FILES) $(wildcard tb/*.sv tb/*.f)

$(ECO_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(INPUTS_eco_$*); do \
	  if [ -f $$file ]; then sha256sum $$file; else echo "missing $$file"; fi; \
	done > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "make: inputs of eco $* changed"; fi

eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_STAMPS)/sources.sha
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

.PHONY: eco-synth

eco-synth: eco-sources
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_DIR) RTL_FILES="$(eco_rtl_files)"

# Show that the patched bench fails on the 1.1 RTL, where 0x39 is unlisted and reads 0, and
# only on its FREE_MIN checks. The run must reach its end, so that no other check is cut off.
ECO_CASE_DIR ?= $(ECO_DIR)/bench_case

.PHONY: eco-bench-case
eco-bench-case: eco-sources
	@echo "eco-bench-case: the patched bench on the 1.1 RTL must fail the ring_regs run on FREE_MIN alone"
	@mkdir -p $(ECO_CASE_DIR)
	@$(call build_case_bench,$(ECO_CASE_DIR),$(RTL_FILES) $(ECO_SRC)/tb/oq_model_pkg.sv $(ECO_SRC)/tb/oq_tb.sv,eco-bench-case)
	@$(ECO_CASE_DIR)/obj/bench +test=ring_regs +period_ns=1 > $(ECO_CASE_DIR)/run.log 2>&1; \
	grep -E "ERROR|BENCH" $(ECO_CASE_DIR)/run.log | sed "s/^/  case | /"; \
	if ! grep -q "^BENCH FAIL" $(ECO_CASE_DIR)/run.log; then echo "eco-bench-case: the run did not fail"; exit 1; fi; \
	if ! grep -q "ERROR reset values: FREE_MIN reads 0, expected 2048 to 2048" $(ECO_CASE_DIR)/run.log; then \
	  echo "eco-bench-case: the run failed, but not on FREE_MIN after reset"; exit 1; fi; \
	if [ "$$(grep -c ' ERROR ' $(ECO_CASE_DIR)/run.log)" -ne "$$(grep -c ' ERROR .*: FREE_MIN reads ' $(ECO_CASE_DIR)/run.log)" ]; then \
	  echo "eco-bench-case: more than the FREE_MIN checks failed"; exit 1; fi; \
	if ! grep -q "ring_regs: [0-9]* ring packets passed on unchanged" $(ECO_CASE_DIR)/run.log; then \
	  echo "eco-bench-case: the run stopped before its end"; exit 1; fi; \
	echo "eco-bench-case: failed as expected, on $$(grep -c ' ERROR ' $(ECO_CASE_DIR)/run.log) FREE_MIN checks alone"

# ECO layout on the routed database of release 1.1
# The ECO's last stage writes 10_final, the name under which the views, the checks
# and sign-off read a build folder's layout.
ECO_BUILD := build/$(DESIGN_NAME)_eco
ECO_START := build/$(DESIGN_NAME)
ECO_CONFIG := signoff/$(DESIGN_NAME)_eco.toml
ECO_HELD := $(addprefix -o ,$(addprefix $(ECO_BUILD)/,10_final.odb 10_final.def))
eco_stage_env = RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD)/reports ECO_START_DIR=$(ECO_START) \
  SCAN_CHAIN_FILE=$(ECO_BUILD)/scan_chains.txt

INPUTS_eco_place := flow/eco.tcl $(FLOW_COMMON) $(SDC_FILES) $(ECO_START)/10_final.odb $(ECO_START)/scan_chains.txt
INPUTS_eco_route := flow/eco_route.tcl $(FLOW_COMMON) $(SDC_FILES) $(ECO_BUILD)/11_eco_place.odb

.PHONY: eco eco-views eco-picture

# The rules of the ECO's own stages stand only in the make that builds release 1.1,
# not in the one that reads the ECO's folder as its build.
ifneq ($(RESULTS_DIR),$(ECO_BUILD))
eco: $(ECO_BUILD)/10_final.odb

$(ECO_STAMPS)/place.sha: | $(ECO_START)/10_final.odb
$(ECO_STAMPS)/route.sha: | $(ECO_BUILD)/11_eco_place.odb

$(ECO_BUILD)/11_eco_place.odb: $(ECO_STAMPS)/place.sha
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "make: stage eco"
	$(eco_stage_env) $(PLACE_ROUTE) flow/eco.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco.log

$(ECO_BUILD)/10_final.odb: $(ECO_STAMPS)/route.sha
	@echo "make: stage eco_route"
	$(eco_stage_env) $(PLACE_ROUTE) flow/eco_route.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco_route.log

$(ECO_BUILD)/10_final.def: $(ECO_BUILD)/10_final.odb

# GDS and hand-off views of the ECO layout
eco-views: eco
	@$(MAKE) --no-print-directory views BUILD=$(ECO_BUILD) $(ECO_HELD)

# Picture of the ECO layout for runs/
eco-picture: eco
	@$(MAKE) --no-print-directory layout-picture BUILD=$(ECO_BUILD) $(ECO_HELD)
endif
