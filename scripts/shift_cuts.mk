# Shift-mode hold cuts of the crossings

SHIFT_CUTS_SDC ?= constraints/crossings.sdc

.PHONY: shift-cuts

# Show that every endpoint of the shift branch's hold cuts is an enabled, stitched scan flop
shift-cuts: $(CHECK_DB) $(SCAN_CHAIN_FILE)
	@mkdir -p $(CHECK_BUILD)
	set -o pipefail; SHIFT_CUTS_DB=$(CHECK_DB) SHIFT_CUTS_CHAINS=$(SCAN_CHAIN_FILE) SHIFT_CUTS_SDC=$(SHIFT_CUTS_SDC) \
	  $(CHECK_LAYOUT) scripts/shift_cuts.tcl 2>&1 | tee $(CHECK_BUILD)/shift_cuts.log
