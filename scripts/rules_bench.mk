# Rule tests of the scheduler, the error injection, the ring node's banks and its response timing

RULES_BENCH_DIR ?= $(RESULTS_DIR)/checks/rules_bench
RULES_BENCH_RTL_DIR ?= rtl
RULES_BENCH_TESTS := mask_change inject_rearm read_data_hold request_in_reset response_timing
RULES_BENCH_PERIODS ?= 1.0 0.909
RULES_BENCH_SECONDS ?= 120

# Build oq_rules_tb into folder $(1) from the RTL in folder $(2), for the target named $(3)
rules_bench_build = $(call build_case_bench,$(1),$(patsubst rtl/%,$(2)/%,$(RTL_FILES)) tb/oq_rules_tb.sv,$(3),oq_rules_tb)

# Print the first failures of a run log and the lines that tell its verdict
rules_bench_show = { grep "FAIL:" $(1) | head -4; grep -E "^RULES|^[a-z_]+: [0-9]+ |^[a-z_]+: [a-z]+ (memory|domain)|%Error" $(1); } \
  | cut -c1-220 | sed "s/^/  $(2) | /"

.PHONY: rules-bench rules-bench-case

# Run every rule test at both grades' buffer_clk periods
rules-bench:
	@echo "rules-bench: $(words $(RULES_BENCH_TESTS)) rule tests on $(RULES_BENCH_RTL_DIR) at buffer_clk periods $(RULES_BENCH_PERIODS) ns"
	@rm -rf $(RULES_BENCH_DIR) && mkdir -p $(RULES_BENCH_DIR)
	@echo "rules-bench: building the bench"
	@$(call rules_bench_build,$(RULES_BENCH_DIR),$(RULES_BENCH_RTL_DIR),rules-bench)
	@faults=0; runs=0; \
	for period in $(RULES_BENCH_PERIODS); do \
	  for test in $(RULES_BENCH_TESTS); do \
	    log=$(RULES_BENCH_DIR)/$${test}_$$period.log; \
	    echo "rules-bench: $$test at $$period ns"; \
	    timeout $(RULES_BENCH_SECONDS) $(RULES_BENCH_DIR)/obj/bench +test=$$test +period_ns=$$period > $$log 2>&1; \
	    status=$$?; \
	    $(call rules_bench_show,$$log,$$test); \
	    runs=$$((runs + 1)); \
	    if [ $$status -ne 0 ] || ! grep -q "^RULES PASS $$test " $$log; then \
	      echo "rules-bench: FAIL: $$test at $$period ns (exit $$status)"; faults=$$((faults + 1)); \
	    fi; \
	  done; \
	done; \
	if [ $$faults -ne 0 ]; then echo "rules-bench: FAILED, $$faults of $$runs runs"; exit 1; fi; \
	echo "rules-bench: all $$runs runs passed"

# Show that each test fails on the RTL with its own defect restored, with the expected reason.
# An entry names the patch in tests/cases, the test and a text of the failure it must print.
RULES_BENCH_CASE_DIR ?= $(RESULTS_DIR)/checks/rules_bench_case
RULES_BENCH_CASES := \
  mask_mix:mask_change:follows neither mask; \
  inject_rearm_lost:inject_rearm:taken in the cycle of the injection lost its arm; \
  read_data_reset:read_data_hold:read data changed without an acknowledge; \
  request_in_reset:request_in_reset:acknowledged while the buffer domain holds; \
  request_late:response_timing:after the rule 6 bound

rules-bench-case:
	@echo "rules-bench-case: each restored defect must fail its own rule test at buffer_clk periods $(RULES_BENCH_PERIODS) ns"
	@rm -rf $(RULES_BENCH_CASE_DIR) && mkdir -p $(RULES_BENCH_CASE_DIR)
	@faults=0; cases=0; \
	IFS=';' read -ra entries <<< "$(RULES_BENCH_CASES)"; \
	for entry in "$${entries[@]}"; do \
	  entry=$$(echo "$$entry" | sed 's/^ *//; s/ *$$//'); \
	  IFS=: read -r name test expected <<< "$$entry"; \
	  folder=$(RULES_BENCH_CASE_DIR)/$$name; \
	  cases=$$((cases + 1)); \
	  echo "rules-bench-case: $$name on $$test, expecting '$$expected'"; \
	  mkdir -p $$folder/tree && cp -r $(RULES_BENCH_RTL_DIR) $$folder/tree/rtl; \
	  if ! patch -s -d $$folder/tree -p0 < tests/cases/$$name.patch; then \
	    echo "rules-bench-case: FAIL: tests/cases/$$name.patch does not apply"; faults=$$((faults + 1)); continue; \
	  fi; \
	  echo "rules-bench-case: building the bench for $$name"; \
	  ( $(call rules_bench_build,$$folder,$$folder/tree/rtl,rules-bench-case) ) || { faults=$$((faults + 1)); continue; }; \
	  for period in $(RULES_BENCH_PERIODS); do \
	    log=$$folder/$${test}_$$period.log; \
	    timeout $(RULES_BENCH_SECONDS) $$folder/obj/bench +test=$$test +period_ns=$$period > $$log 2>&1; \
	    status=$$?; \
	    $(call rules_bench_show,$$log,$$name); \
	    if [ $$status -eq 0 ] || grep -q "^RULES PASS" $$log || ! grep -q "^RULES FAIL $$test " $$log; then \
	      echo "rules-bench-case: FAIL: $$name did not fail $$test at $$period ns (exit $$status)"; faults=$$((faults + 1)); \
	    elif ! grep -qF "$$expected" $$log; then \
	      echo "rules-bench-case: FAIL: $$name failed $$test at $$period ns, but not with '$$expected'"; faults=$$((faults + 1)); \
	    else \
	      echo "rules-bench-case: $$name failed $$test at $$period ns as expected"; \
	    fi; \
	  done; \
	done; \
	if [ $$faults -ne 0 ]; then echo "rules-bench-case: FAIL, $$faults runs not as expected in $$cases cases"; exit 1; fi; \
	echo "rules-bench-case: all $$cases cases failed as expected"
