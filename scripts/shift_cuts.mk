# Shift-mode hold cuts of the crossings

SHIFT_CUTS_SDC ?= constraints/crossings.sdc
SHIFT_CASE_BUILD ?= $(CHECK_BUILD)/shift_case
SHIFT_CASE_FLOP ?= u_cell_queue.u_write_pointer_sync.first_stage*
SHIFT_CASE_FAULTS := unchained inverted looped
shift_case_reason_unchained := not in the chain list, SI from TIELO
shift_case_reason_inverted := SE is scan_en inverted
shift_case_reason_looped := SI from SDF

.PHONY: shift-cuts shift-cuts-case

# Show that every endpoint of the shift branch's hold cuts is an enabled, stitched scan flop
shift-cuts: $(CHECK_DB) $(SCAN_CHAIN_FILE)
	@mkdir -p $(CHECK_BUILD)
	set -o pipefail; SHIFT_CUTS_DB=$(CHECK_DB) SHIFT_CUTS_CHAINS=$(SCAN_CHAIN_FILE) SHIFT_CUTS_SDC=$(SHIFT_CUTS_SDC) \
	  $(CHECK_LAYOUT) scripts/shift_cuts.tcl 2>&1 | tee $(CHECK_BUILD)/shift_cuts.log

# Show that the check fails for the right reason, and on nothing else, on one crossing
# endpoint taken out of its chain, enabled through an inverter or fed from its own
# output, and on a shift cut whose pattern matches no pin
shift-cuts-case: $(CHECK_DB) $(SCAN_CHAIN_FILE)
	@rm -rf $(SHIFT_CASE_BUILD)
	@for fault in $(SHIFT_CASE_FAULTS); do \
	  out=$(SHIFT_CASE_BUILD)/$$fault; mkdir -p $$out; \
	  echo "shift-cuts-case: $$fault, a $(SHIFT_CASE_FLOP) flop must fail the check"; \
	  SHIFT_CASE_DB=$(CHECK_DB) SHIFT_CASE_CHAINS=$(SCAN_CHAIN_FILE) SHIFT_CASE_FLOP='$(SHIFT_CASE_FLOP)' SHIFT_CASE_FAULT=$$fault \
	    SHIFT_CASE_OUT=$$out $(CHECK_LAYOUT) tests/cases/shift_cut_fault.tcl > $$out/build.log 2>&1 \
	    || { cat $$out/build.log; echo "shift-cuts-case: the $$fault layout was not built"; exit 1; }; \
	  grep '^shift case:' $$out/build.log; \
	done
	@for fault in $(SHIFT_CASE_FAULTS); do \
	  out=$(SHIFT_CASE_BUILD)/$$fault; flop="$$(cat $$out/flop.txt)"; \
	  case $$fault in unchained) reason="$(shift_case_reason_unchained)";; inverted) reason="$(shift_case_reason_inverted)";; looped) reason="$(shift_case_reason_looped)";; esac; \
	  SHIFT_CUTS_DB=$$out/faulty.odb SHIFT_CUTS_CHAINS=$$out/scan_chains.txt SHIFT_CUTS_SDC=$(SHIFT_CUTS_SDC) \
	    $(CHECK_LAYOUT) scripts/shift_cuts.tcl > $$out/check.log 2>&1; status=$$?; \
	  sed "s/^/  $$fault | /" $$out/check.log; \
	  if [ $$status -eq 0 ]; then echo "shift-cuts-case: the check passed the $$fault flop"; exit 1; fi; \
	  if ! grep -F -- "  FAIL $$flop: " $$out/check.log | grep -qF -- "$$reason"; then \
	    echo "shift-cuts-case: the check failed, but not on $$flop with '$$reason'"; exit 1; fi; \
	  if [ "$$(grep -c '^  FAIL ' $$out/check.log)" -ne 1 ]; then \
	    echo "shift-cuts-case: flops other than $$flop failed"; exit 1; fi; \
	  echo "shift-cuts-case: $$fault failed as expected, on $$flop alone"; \
	done
	@echo "shift-cuts-case: a shift cut pattern renamed to match nothing must fail the check"
	@out=$(SHIFT_CASE_BUILD)/unmatched; mkdir -p $$out; \
	awk '/^} else {/ {shift = 1} shift {sub(/u_buffer_block_sync/, "u_buffer_blocked_sync")} {print}' $(SHIFT_CUTS_SDC) > $$out/crossings.sdc; \
	if cmp -s $(SHIFT_CUTS_SDC) $$out/crossings.sdc; then echo "shift-cuts-case: no shift cut names u_buffer_block_sync"; exit 1; fi; \
	SHIFT_CUTS_DB=$(CHECK_DB) SHIFT_CUTS_CHAINS=$(SCAN_CHAIN_FILE) SHIFT_CUTS_SDC=$$out/crossings.sdc \
	  $(CHECK_LAYOUT) scripts/shift_cuts.tcl > $$out/check.log 2>&1; status=$$?; \
	grep -E '^shift cuts: cut|matches no pin|FAIL' $$out/check.log | sed "s/^/  unmatched | /"; \
	if [ $$status -eq 0 ]; then echo "shift-cuts-case: the check passed a pattern that matches nothing"; exit 1; fi; \
	if ! grep -qF "pattern u_cell_queue.u_buffer_blocked_sync.first_stage*/D matches no pin" $$out/check.log; then \
	  echo "shift-cuts-case: the check failed, but not on the renamed pattern"; exit 1; fi; \
	if grep -q '^  FAIL ' $$out/check.log; then echo "shift-cuts-case: flops failed beside the renamed pattern"; exit 1; fi; \
	echo "shift-cuts-case: unmatched failed as expected, on the renamed pattern alone"
