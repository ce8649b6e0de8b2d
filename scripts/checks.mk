# Floorplan and scan target check

RESULTS_DIR ?= build/achinsk_oq
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SCAN_CHAIN_FILE ?= $(RESULTS_DIR)/scan_chains.txt
CHECK_FLOORPLAN_DEF ?= $(RESULTS_DIR)/2_floorplan.def
CHECK_PLACED_DEF ?= $(RESULTS_DIR)/6_place.def
CHECK_ROUTED_DEF ?=
CHECK_CHAIN_DEF ?= $(CHECK_PLACED_DEF)

# The scratch routing of a metal-only change keeps the changed nets to the change's
# own layers, so its range is left out of the flow's.
CHECK_SETTINGS ?= $(filter-out flow/eco_scratch.tcl,$(wildcard flow/*.tcl))
CHECK_LEFS := $(addprefix $(PLATFORM_DIR)/lef/, \
  asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_2048x39.lef \
  fakeregfile_128x64.lef)

.PHONY: check-floorplan check-floorplan-case check-floorplan-spare-case check-floorplan-spare-used-case

# Hold the placed design and the flow's settings to the targets
# The chains are traced on CHECK_CHAIN_DEF, which a metal-only change sets to its own
# routed layout while the floorplan and placement stay those of its base.
check-floorplan: $(CHECK_PLACED_DEF) $(CHECK_FLOORPLAN_DEF) $(CHECK_CHAIN_DEF)
	python3 scripts/floorplan_check.py --lef $(CHECK_LEFS) \
	  --floorplan-def $(CHECK_FLOORPLAN_DEF) --placed-def $(CHECK_PLACED_DEF) \
	  --chains $(SCAN_CHAIN_FILE) --chain-def $(CHECK_CHAIN_DEF) --settings $(CHECK_SETTINGS) \
	  $(if $(CHECK_ROUTED_DEF),--routed-def $(CHECK_ROUTED_DEF))

# Show that the check fails on a pin moved to the wrong edge, and on nothing else
CHECK_CASE_LOG ?= build/scan/pin_wrong_edge.log

check-floorplan-case:
	@echo "check-floorplan-case: lane1_credit moved to the east edge must fail the pin check"
	@mkdir -p $(dir $(CHECK_CASE_LOG))
	@python3 scripts/floorplan_check.py --lef $(CHECK_LEFS) --placed-def tests/cases/pin_wrong_edge.def \
	  --only pins > $(CHECK_CASE_LOG); status=$$?; sed "s/^/  case | /" $(CHECK_CASE_LOG); \
	if [ $$status -eq 0 ]; then echo "check-floorplan-case: the check passed a misplaced pin"; exit 1; fi; \
	if ! grep -q "lane1_credit on the east edge, expected west" $(CHECK_CASE_LOG); then \
	  echo "check-floorplan-case: the check failed, but not on lane1_credit"; exit 1; fi; \
	if [ "$$(grep -c ': FAIL:' $(CHECK_CASE_LOG))" -ne 1 ]; then \
	  echo "check-floorplan-case: more than the moved pin failed"; exit 1; fi; \
	echo "check-floorplan-case: failed as expected, on lane1_credit alone"

# Show that the chain check fails on a spare flop whose scan enable is cut from its tie,
# and on nothing else
CHECK_SPARE_CASE := tests/cases/spare_flop_scan_enable_loose.txt
CHECK_SPARE_CASE_DIR ?= $(RESULTS_DIR)/checks/spare_flop_case

check-floorplan-spare-case: $(CHECK_PLACED_DEF)
	@mkdir -p $(CHECK_SPARE_CASE_DIR)
	@read -r instance pin < $(CHECK_SPARE_CASE); \
	echo "check-floorplan-spare-case: $$instance/$$pin taken off its tie net must fail the chain check"; \
	sed "s/ ( $$instance $$pin )//" $(CHECK_PLACED_DEF) > $(CHECK_SPARE_CASE_DIR)/placed.def; \
	if cmp -s $(CHECK_PLACED_DEF) $(CHECK_SPARE_CASE_DIR)/placed.def; then \
	  echo "check-floorplan-spare-case: $$instance/$$pin is not in $(CHECK_PLACED_DEF)"; exit 1; fi; \
	scripts/expect_failure.sh check-floorplan-spare-case $(CHECK_SPARE_CASE_DIR)/check.log 1 \
	  "chains: spare flops: FAIL: .*$$instance/$$pin is not tied low" -- \
	  python3 scripts/floorplan_check.py --lef $(CHECK_LEFS) --placed-def $(CHECK_SPARE_CASE_DIR)/placed.def \
	  --chains $(SCAN_CHAIN_FILE) --only chains

# Show that the chain check fails on a spare flop that leaves its tie for the logic but
# stays out of the chain list, and only on that flop
CHECK_USED_CASE := tests/cases/spare_flop_used_unchained.txt
CHECK_USED_CASE_DIR ?= $(RESULTS_DIR)/checks/spare_flop_used_case

check-floorplan-spare-used-case: $(CHECK_PLACED_DEF)
	@mkdir -p $(CHECK_USED_CASE_DIR)
	@read -r instance pin net < $(CHECK_USED_CASE); \
	echo "check-floorplan-spare-used-case: $$instance/$$pin moved to $$net, outside the chain list, must fail the chain check"; \
	sed -e "/^NETS /,/^END NETS/{s/ ( $$instance $$pin )//;s/^\( *- $$net\) /\1 ( $$instance $$pin ) /}" \
	  $(CHECK_PLACED_DEF) > $(CHECK_USED_CASE_DIR)/placed.def; \
	if ! grep -q "^ *- $$net ( $$instance $$pin ) " $(CHECK_USED_CASE_DIR)/placed.def \
	  || [ "$$(grep -c "( $$instance $$pin )" $(CHECK_USED_CASE_DIR)/placed.def)" -ne 1 ]; then \
	  echo "check-floorplan-spare-used-case: $$instance/$$pin could not be moved to $$net in $(CHECK_PLACED_DEF)"; exit 1; fi; \
	grep -q "^cell .* $$instance$$" $(SCAN_CHAIN_FILE) && { echo "check-floorplan-spare-used-case: $$instance is in $(SCAN_CHAIN_FILE)"; exit 1; }; \
	scripts/expect_failure.sh check-floorplan-spare-used-case $(CHECK_USED_CASE_DIR)/check.log 3 \
	  "chains: spare flops: FAIL: .*; $$instance is used but not in the chain list" \
	  "chains: coverage: FAIL: .*, $$instance in none" \
	  "chains: scan enable: FAIL: .*; 1 flops not fed from scan_en .*such as $$instance" -- \
	  python3 scripts/floorplan_check.py --lef $(CHECK_LEFS) --placed-def $(CHECK_USED_CASE_DIR)/placed.def \
	  --chains $(SCAN_CHAIN_FILE) --only chains

# Hold the share of SLVT cells to its limit
CHECK_SLVT_DEF ?= $(CHECK_PLACED_DEF)

.PHONY: slvt-share
slvt-share: $(CHECK_SLVT_DEF)
	python3 scripts/slvt_share.py $(CHECK_SLVT_DEF)

# Show that the bench fails on a ring node that clears its held read response in a buffer
# reset, and only on the read that waited across that reset
BENCH_CASE_DIR ?= build/bench_case
BENCH_CASE_PATCH := tests/cases/oq_ring_node_response_cleared.patch
BENCH_CASE_RTL := $(patsubst rtl/oq_ring_node.sv,$(BENCH_CASE_DIR)/oq_ring_node.sv,$(RTL_FILES))

# Build a bench in the simulator into folder $(1) from the RTL and bench files $(2), for
# the case named $(3), with top module $(4) (oq_tb when left out)
build_case_bench = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -DFUNCTIONAL \
  -j 4 --top-module $(or $(4),oq_tb) --Mdir $(1)/obj -o bench $(wildcard sim/*.sv) $(2) > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; echo "$(3): the bench did not build"; exit 1; }

.PHONY: bench-case
bench-case:
	@echo "bench-case: a ring node that clears its held response in a buffer reset must fail the buffer_reset run"
	@mkdir -p $(BENCH_CASE_DIR)
	@patch -s -o - rtl/oq_ring_node.sv $(BENCH_CASE_PATCH) > $(BENCH_CASE_DIR)/oq_ring_node.sv
	@$(call build_case_bench,$(BENCH_CASE_DIR),$(BENCH_CASE_RTL) tb/oq_model_pkg.sv tb/oq_tb.sv,bench-case)
	@$(BENCH_CASE_DIR)/obj/bench +test=buffer_reset +period_ns=1 > $(BENCH_CASE_DIR)/run.log 2>&1; \
	grep -E "ERROR|BENCH" $(BENCH_CASE_DIR)/run.log | sed "s/^/  case | /"; \
	if ! grep -q "^BENCH FAIL" $(BENCH_CASE_DIR)/run.log; then echo "bench-case: the run did not fail"; exit 1; fi; \
	if ! grep -q "ERROR read ready before a buffer reset: register 04 reads 0 " $(BENCH_CASE_DIR)/run.log; then \
	  echo "bench-case: the run failed, but not on the held response"; exit 1; fi; \
	if [ "$$(grep -c ' ERROR ' $(BENCH_CASE_DIR)/run.log)" -ne 1 ]; then \
	  echo "bench-case: more than the held response failed"; exit 1; fi; \
	echo "bench-case: failed as expected, on the held response alone"
