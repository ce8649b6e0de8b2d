# Bench case of the STATUS change

# Show that the patched bench fails on the 2.0 RTL, where STATUS bit 1 reads 0 and a write to
# STATUS is ignored, and only on its STATUS checks. The runs with new STATUS checks must fail on
# those alone and reach their last step, because the bench stops at ten errors, and every other
# run must pass.
ECO_BENCH_CASE_DIR ?= $(ECO_DIR)/bench_case
ECO_BENCH_CASE_TB ?= $(ECO_SRC)/tb
ECO_BENCH_CASE_RTL ?= $(RTL_FILES)
ECO_BENCH_CASE_FAILING := ecc ring_regs buffer_reset ring_reset
ECO_BENCH_CASE_PASSING := workload random queue_corners drr fabric_reset full_buffer pointers
ECO_BENCH_CASE_STATUS := ERROR (.*: STATUS reads [0-9a-f]{8}, expected |STATUS clear sweep: [0-9]+ of [0-9]+ reads out of bounds)
ECO_BENCH_CASE_LAST_ecc := ecc: ecc: [0-9]+ cells written
ECO_BENCH_CASE_LAST_ring_regs := ring_regs: [0-9]+ ring packets passed on unchanged
ECO_BENCH_CASE_LAST_buffer_reset := buffer_reset: after the STATUS flags at a buffer reset: [0-9]+ cells written
ECO_BENCH_CASE_LAST_ring_reset := ring_reset: outputs changed [0-9]+ times

.PHONY: eco-bench-case
eco-bench-case: eco-sources
	@echo "eco-bench-case: the bench of $(ECO_BENCH_CASE_TB) on the 2.0 RTL must fail $(ECO_BENCH_CASE_FAILING) on STATUS checks alone and pass the other runs"
	@rm -rf $(ECO_BENCH_CASE_DIR) && mkdir -p $(ECO_BENCH_CASE_DIR)
	@$(call build_case_bench,$(ECO_BENCH_CASE_DIR),$(ECO_BENCH_CASE_RTL) $(ECO_BENCH_CASE_TB)/oq_model_pkg.sv $(ECO_BENCH_CASE_TB)/oq_tb.sv,eco-bench-case)
	@faults=0; \
	run_case() { \
	  $(ECO_BENCH_CASE_DIR)/obj/bench +test=$$1 +period_ns=1 > $(ECO_BENCH_CASE_DIR)/$$1.log 2>&1; \
	  grep -E " ERROR |^BENCH" $(ECO_BENCH_CASE_DIR)/$$1.log | cut -c1-200 | sed "s/^/  case | /"; \
	}; \
	expect_status_failure() { \
	  log=$(ECO_BENCH_CASE_DIR)/$$1.log; \
	  run_case $$1; \
	  errors=$$(grep -c " ERROR " $$log); \
	  status=$$(grep -cE "$(ECO_BENCH_CASE_STATUS)" $$log); \
	  if ! grep -q "^BENCH FAIL" $$log; then \
	    echo "eco-bench-case: run $$1 did not fail"; faults=$$((faults + 1)); \
	  elif [ $$errors -ne $$status ]; then \
	    echo "eco-bench-case: run $$1 failed on $$((errors - status)) checks besides $$status STATUS checks"; faults=$$((faults + 1)); \
	  elif ! grep -qE "$$2" $$log; then \
	    echo "eco-bench-case: run $$1 stopped before its last step"; faults=$$((faults + 1)); \
	  else \
	    echo "eco-bench-case: run $$1 failed on $$status STATUS checks alone and reached its last step"; \
	  fi; \
	}; \
	expect_pass() { \
	  run_case $$1; \
	  if grep -q "^BENCH PASS" $(ECO_BENCH_CASE_DIR)/$$1.log; then \
	    echo "eco-bench-case: run $$1 passed"; \
	  else \
	    echo "eco-bench-case: run $$1 did not pass"; faults=$$((faults + 1)); \
	  fi; \
	}; \
	$(foreach run,$(ECO_BENCH_CASE_FAILING),expect_status_failure $(run) '$(ECO_BENCH_CASE_LAST_$(run))';) \
	$(foreach run,$(ECO_BENCH_CASE_PASSING),expect_pass $(run);) \
	if [ $$faults -ne 0 ]; then echo "eco-bench-case: FAIL, $$faults runs not as expected"; exit 1; fi; \
	echo "eco-bench-case: failed as expected, on STATUS checks alone"
