# Release 1.2: FREE_MIN by an ECO on the routed database of release 1.1

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAMPS := $(ECO_DIR)/stamps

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
