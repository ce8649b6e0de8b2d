# STATUS flag checks

# The bench with the flag checks bound into the flag registers
STATUS_FLAGS_BENCH := tb/oq_model_pkg.sv tb/oq_tb.sv tb/oq_status_flags_check.sv
STATUS_FLAGS_DIR ?= $(RESULTS_DIR)/checks/status_flags

# At the sign-off period (1 ns) and at grade 1100's 0.909 ns no run lands a corrected
# error in the cycle in which the buffer domain takes a STATUS clear. The STATUS clear
# sweep of ring_regs does at these periods, so the checks judge the rule there. No run
# meets a double error with a clear, so the proofs below carry double seen.
STATUS_FLAGS_MEETING_TEST ?= ring_regs
STATUS_FLAGS_PERIODS ?= 1.005 1.2

# Print the lines of a run log that tell its verdict
status_flags_show = grep -E "%Error|Assertion| ERROR |^BENCH|^status flags" $(1) | cut -c1-200 | sed "s/^/  $(2) | /"

.PHONY: status-flags status-flags-case status-flags-proof status-flags-proof-case

# Run every bench run of the design description, and the runs that meet the rule, with the checks
status-flags:
	@echo "status-flags: the bench runs with the STATUS flag checks, and $(STATUS_FLAGS_MEETING_TEST) at buffer_clk periods $(STATUS_FLAGS_PERIODS) ns"
	@rm -rf $(STATUS_FLAGS_DIR) && mkdir -p $(STATUS_FLAGS_DIR)
	@$(call build_case_bench,$(STATUS_FLAGS_DIR),$(RTL_FILES) $(STATUS_FLAGS_BENCH),status-flags)
	@faults=0; meetings=0; double_meetings=0; runs=0; \
	judge() { \
	  name=$$1; log=$(STATUS_FLAGS_DIR)/$$1.log; \
	  shift; \
	  $(STATUS_FLAGS_DIR)/obj/bench "$$@" > $$log 2>&1; \
	  $(call status_flags_show,$$log,$$name); \
	  runs=$$((runs + 1)); \
	  if ! grep -q "^BENCH PASS" $$log || grep -q "Assertion failed" $$log; then \
	    echo "status-flags: FAIL: $$*"; faults=$$((faults + 1)); \
	  fi; \
	  count=$$(sed -n "s/^status flags: single seen met a clear in \([0-9]*\) cycles$$/\1/p" $$log); \
	  meetings=$$((meetings + $${count:-0})); \
	  count=$$(sed -n "s/^status flags: double seen met a clear in \([0-9]*\) cycles$$/\1/p" $$log); \
	  double_meetings=$$((double_meetings + $${count:-0})); \
	}; \
	while read -r args; do \
	  judge "$$(echo $$args | tr -d + | tr ' =' ',_')" $$args +period_ns=1; \
	done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	for period in $(STATUS_FLAGS_PERIODS); do \
	  judge $(STATUS_FLAGS_MEETING_TEST)_$$period +test=$(STATUS_FLAGS_MEETING_TEST) +period_ns=$$period; \
	done; \
	if [ $$meetings -eq 0 ]; then echo "status-flags: FAIL: no run met a clear with a corrected error"; faults=$$((faults + 1)); fi; \
	if [ $$faults -ne 0 ]; then echo "status-flags: FAILED, $$faults faults in $$runs runs"; exit 1; fi; \
	echo "status-flags: all $$runs runs passed, single seen met a clear $$meetings times, double seen $$double_meetings times"

# Show that the checks fail on single seen cleared in the cycle of a corrected error, in
# every run that meets the rule and on that check alone
STATUS_FLAGS_CASE_DIR ?= $(RESULTS_DIR)/checks/status_flags_case
STATUS_FLAGS_CASE_PATCH ?= tests/cases/status_clear_wins.patch
STATUS_FLAGS_CASE_RTL = $(patsubst rtl/oq_buffer_registers.sv,$(STATUS_FLAGS_CASE_DIR)/oq_buffer_registers.sv,$(RTL_FILES))
STATUS_FLAGS_CASE_MESSAGE := Assertion failed in .*u_single_seen_check.error_wins: single seen cleared in the cycle of an error

status-flags-case:
	@echo "status-flags-case: a STATUS clear that wins over a corrected error must fail $(STATUS_FLAGS_MEETING_TEST) at buffer_clk periods $(STATUS_FLAGS_PERIODS) ns"
	@rm -rf $(STATUS_FLAGS_CASE_DIR) && mkdir -p $(STATUS_FLAGS_CASE_DIR)
	@patch -s -o - rtl/oq_buffer_registers.sv $(STATUS_FLAGS_CASE_PATCH) > $(STATUS_FLAGS_CASE_DIR)/oq_buffer_registers.sv
	@$(call build_case_bench,$(STATUS_FLAGS_CASE_DIR),$(STATUS_FLAGS_CASE_RTL) $(STATUS_FLAGS_BENCH),status-flags-case)
	@faults=0; \
	for period in $(STATUS_FLAGS_PERIODS); do \
	  log=$(STATUS_FLAGS_CASE_DIR)/$(STATUS_FLAGS_MEETING_TEST)_$$period.log; \
	  $(STATUS_FLAGS_CASE_DIR)/obj/bench +test=$(STATUS_FLAGS_MEETING_TEST) +period_ns=$$period > $$log 2>&1; \
	  $(call status_flags_show,$$log,case); \
	  if grep -q "^BENCH PASS" $$log || ! grep -q "Assertion failed" $$log; then \
	    echo "status-flags-case: $(STATUS_FLAGS_MEETING_TEST) at $$period ns did not fail the flag checks"; faults=$$((faults + 1)); \
	  elif ! grep -qE "$(STATUS_FLAGS_CASE_MESSAGE)" $$log; then \
	    echo "status-flags-case: $(STATUS_FLAGS_MEETING_TEST) at $$period ns failed, but not on the error that meets a clear"; faults=$$((faults + 1)); \
	  elif [ "$$(grep -c "Assertion failed" $$log)" -ne 1 ] || grep -q " ERROR " $$log; then \
	    echo "status-flags-case: $(STATUS_FLAGS_MEETING_TEST) at $$period ns failed on more than the error that meets a clear"; faults=$$((faults + 1)); \
	  else \
	    echo "status-flags-case: $(STATUS_FLAGS_MEETING_TEST) at $$period ns failed on the error that meets a clear alone"; \
	  fi; \
	done; \
	if [ $$faults -ne 0 ]; then echo "status-flags-case: FAIL, $$faults runs not as expected"; exit 1; fi; \
	echo "status-flags-case: failed as expected, on the error that meets a clear alone"

# Prove the rule for both flags in every cycle, by k-induction on each module alone
STATUS_FLAGS_PROOF_DIR ?= $(RESULTS_DIR)/checks/status_flags_proof
STATUS_FLAGS_PROOFS := buffer_registers queue_manager

# Run proof $(2) on the sources of tree $(3) in folder $(1), and print its verdict lines
status_flags_prove = (cd $(3) && sby -f -d $(1)/$(2) $(CURDIR)/formal/status_flags_$(2).sby) > $(1)/$(2).log 2>&1; \
  status=$$?; \
  grep -E "summary: +(engine|successful|failed assertion)|DONE" $(1)/$(2).log | sed "s/^SBY [0-9:]* \[[^]]*\] //; s/^/  $(2) | /"

status-flags-proof:
	@echo "status-flags-proof: k-induction of the STATUS flag checks on $(STATUS_FLAGS_PROOFS)"
	@rm -rf $(STATUS_FLAGS_PROOF_DIR) && mkdir -p $(STATUS_FLAGS_PROOF_DIR)
	@faults=0; \
	for proof in $(STATUS_FLAGS_PROOFS); do \
	  start=$$EPOCHREALTIME; \
	  $(call status_flags_prove,$(abspath $(STATUS_FLAGS_PROOF_DIR)),$$proof,$(CURDIR)); \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$start }"); \
	  if [ $$status -eq 0 ] && grep -q "summary: successful proof by k-induction" $(STATUS_FLAGS_PROOF_DIR)/$$proof.log; then \
	    echo "status-flags-proof: $$proof proved in $$seconds s"; \
	  else \
	    echo "status-flags-proof: FAIL: $$proof not proved (exit $$status, $$seconds s)"; faults=$$((faults + 1)); \
	  fi; \
	done; \
	if [ $$faults -ne 0 ]; then echo "status-flags-proof: FAILED, $$faults of $(words $(STATUS_FLAGS_PROOFS)) proofs"; exit 1; fi; \
	echo "status-flags-proof: all $(words $(STATUS_FLAGS_PROOFS)) proofs passed"

# Show that each proof fails on a broken flag or clear, with a counterexample trace on the
# expected check alone. A case is named by its patch, the proof and the check.
STATUS_FLAGS_PROOF_CASE_DIR ?= $(RESULTS_DIR)/checks/status_flags_proof_case
STATUS_FLAGS_PROOF_CASES := \
  status_clear_wins:buffer_registers:u_status_clear_check.u_single_seen_check.error_wins \
  double_clear_wrong_bit:buffer_registers:u_status_clear_check.double_clear_formed \
  double_clear_wins:queue_manager:u_double_seen_check.error_wins

status-flags-proof-case:
	@echo "status-flags-proof-case: $(words $(STATUS_FLAGS_PROOF_CASES)) broken designs must fail the STATUS flag proofs"
	@rm -rf $(STATUS_FLAGS_PROOF_CASE_DIR) && mkdir -p $(STATUS_FLAGS_PROOF_CASE_DIR)
	@faults=0; \
	for entry in $(STATUS_FLAGS_PROOF_CASES); do \
	  IFS=: read -r name proof check <<< "$$entry"; \
	  folder=$(abspath $(STATUS_FLAGS_PROOF_CASE_DIR))/$$name; \
	  log=$$folder/$$proof.log; \
	  echo "status-flags-proof-case: $$name on $$proof, expecting $$check"; \
	  mkdir -p $$folder/tree/tb && cp -r rtl formal $$folder/tree/ && cp tb/oq_status_flags_check.sv $$folder/tree/tb/; \
	  if ! patch -s -d $$folder/tree -p0 < tests/cases/$$name.patch; then \
	    echo "status-flags-proof-case: FAIL: tests/cases/$$name.patch does not apply"; faults=$$((faults + 1)); continue; \
	  fi; \
	  start=$$EPOCHREALTIME; \
	  $(call status_flags_prove,$$folder,$$proof,$$folder/tree); \
	  seconds=$$(awk "BEGIN { printf \"%.1f\", $$EPOCHREALTIME - $$start }"); \
	  failed=$$(sed -n "s/.*summary: *failed assertion [^ ]*\\\\\([^ ]*\) at .* step [0-9]*$$/\1/p" $$log | sort -u); \
	  if [ $$status -eq 0 ] || ! grep -q "DONE (FAIL" $$log; then \
	    echo "status-flags-proof-case: FAIL: $$name passed $$proof (exit $$status, $$seconds s)"; faults=$$((faults + 1)); \
	  elif [ "$$failed" != "$$check" ]; then \
	    echo "status-flags-proof-case: FAIL: $$name failed $$proof on '$$(echo $$failed)', not on $$check alone"; faults=$$((faults + 1)); \
	  else \
	    echo "status-flags-proof-case: $$name failed $$proof on $$check alone in $$seconds s"; \
	  fi; \
	done; \
	if [ $$faults -ne 0 ]; then echo "status-flags-proof-case: FAIL, $$faults cases not as expected"; exit 1; fi; \
	echo "status-flags-proof-case: failed as expected, each on its own check"
