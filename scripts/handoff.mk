# Hand-off checks

.PHONY: occ-sim-case occ-record

# Show that the controller simulation fails on a scan gate behind a synchronizer
# Such a gate passes the ring domain's capture pulse on to the fast domains and opens
# late for shift, so their shift counts and captures must fail, and the ring's not.
OCC_CASE_LOG = $(CHECK_BUILD)/occ/synced_scan_gate.log

occ-sim-case:
	@echo "occ-sim-case: a controller with a synchronized scan gate must fail in the fast domains alone"
	@mkdir -p $(dir $(OCC_CASE_LOG))
	@$(OCC_SIMULATE) tests/cases/occ_synced_scan_gate.f > $(OCC_CASE_LOG) 2>&1; status=$$?; \
	grep -E "FAIL|passed" $(OCC_CASE_LOG) | sed "s/^/  case | /"; \
	if [ $$status -eq 0 ]; then echo "occ-sim-case: the simulation passed a synchronized scan gate"; exit 1; fi; \
	for domain in fabric buffer; do \
	  if ! grep -q "FAIL: shift: $$domain clock gave" $(OCC_CASE_LOG); then echo "occ-sim-case: no short shift in the $$domain domain"; exit 1; fi; \
	  if ! grep -q "FAIL: capture: $$domain" $(OCC_CASE_LOG); then echo "occ-sim-case: no failed capture in the $$domain domain"; exit 1; fi; \
	done; \
	if grep -q "FAIL: .*ring" $(OCC_CASE_LOG); then echo "occ-sim-case: the ring domain failed too"; exit 1; fi; \
	echo "occ-sim-case: failed as expected, on shift counts and captures of the fast domains"

# Controller record: the bench's measurements, its verdict and the failing case
OCC_RECORD = $(CHECK_BUILD)/occ/record.txt

occ-record:
	@$(MAKE) --no-print-directory occ-sim > /dev/null
	@$(MAKE) --no-print-directory occ-sim-case > $(CHECK_BUILD)/occ/case.log
	@{ grep -E "measure:|passed" $(CHECK_BUILD)/occ/occ.log; \
	   echo "case tests/cases/occ_synced_scan_gate.sv:"; grep -E "FAIL|passed|occ-sim-case:" $(CHECK_BUILD)/occ/case.log; } > $(OCC_RECORD)
	@cat $(OCC_RECORD)
	@echo "occ-record: written to $(OCC_RECORD)"
