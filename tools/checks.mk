# Own checks that run in the simulator and the layout tool

RESULTS_DIR ?= build/achinsk_oq
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SCAN_CHAIN_FILE ?= $(RESULTS_DIR)/scan_chains.txt
CHECK_BUILD ?= $(RESULTS_DIR)/checks
CHECK_STAGE ?= 6_place
CHECK_DB ?= $(RESULTS_DIR)/$(CHECK_STAGE).odb
CLOCK_DB ?= $(RESULTS_DIR)/10_final.odb
CLOCK_SPEF ?= $(RESULTS_DIR)/$(DESIGN_NAME).spef
SCAN_CUT_CHAIN ?= 5
SIMULATE ?= poppy sim
OCC_SIMULATE = $(SIMULATE) --top occ_tb --timescale 1ns/1ps --seed 1 -f
CHECK_LAYOUT ?= laypnr -no_init -no_splash -threads 4 -exit

# Buffer_clk period in ps of the speed grade that clock-measure and occ-sim judge
CHECK_BUFFER_PERIOD_PS ?= $(BUFFER_PERIOD_PS)

check_netlist := $(CHECK_BUILD)/$(CHECK_STAGE).v
cell_models := $(addprefix $(CHECK_BUILD)/models/cells_,R.v L.v SL.v)
netlist_models = $(abspath $(cell_models) sim/fakeram7_2048x39.sv sim/fakeregfile_128x64.sv)

.PHONY: scan-sim scan-sim-cut reset-x clock-measure clock-measure-case occ-sim

# Cell models of the kit, one copy for each threshold flavor
# Only the RVT models ship, so the other flavors take renamed copies without the
# shared primitives.
$(CHECK_BUILD)/models/cells_R.v:
	@mkdir -p $(@D)
	cat $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v > $@

$(CHECK_BUILD)/models/cells_%.v:
	@mkdir -p $(@D)
	awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' \
	  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v $(PLATFORM_DIR)/verilog/stdcell/empty.v \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

# Netlist of the stitched layout
$(check_netlist): $(CHECK_DB) flow/scan_netlist.tcl
	@mkdir -p $(@D)
	SCAN_DB=$(CHECK_DB) SCAN_NETLIST=$@ $(CHECK_LAYOUT) flow/scan_netlist.tcl

# Shift a random pattern through every chain and compare what comes out
scan-sim: $(check_netlist) $(cell_models)
	@echo "scan-sim: every chain of $(check_netlist)"
	@mkdir -p $(CHECK_BUILD)/shift
	set -o pipefail; cd $(CHECK_BUILD)/shift && $(SIMULATE) --top scan_shift_tb -nospecify \
	  $(abspath tb/scan_shift_tb.sv $(check_netlist)) $(netlist_models) \
	  +chains=$(abspath $(SCAN_CHAIN_FILE)) 2>&1 | tee shift.log

# Show that the simulation fails on a netlist with one chain cut
scan-sim-cut: $(check_netlist) $(cell_models)
	@echo "scan-sim-cut: chain $(SCAN_CUT_CHAIN) cut in the middle must fail, and only it"
	@mkdir -p $(CHECK_BUILD)/cut
	python3 scripts/scan_chain_cut.py $(check_netlist) $(SCAN_CHAIN_FILE) $(CHECK_BUILD)/cut/netlist.v --chain $(SCAN_CUT_CHAIN)
	@cd $(CHECK_BUILD)/cut && $(SIMULATE) --top scan_shift_tb -nospecify $(abspath tb/scan_shift_tb.sv) netlist.v \
	  $(netlist_models) +chains=$(abspath $(SCAN_CHAIN_FILE)) > cut.log 2>&1; status=$$?; sed "s/^/  case | /" cut.log; \
	if [ $$status -eq 0 ]; then echo "scan-sim-cut: the simulation passed a cut chain"; exit 1; fi; \
	if ! grep -q "chain $(SCAN_CUT_CHAIN) FAILED" cut.log; then echo "scan-sim-cut: chain $(SCAN_CUT_CHAIN) was not found broken"; exit 1; fi; \
	if [ "$$(grep -c ' FAILED' cut.log)" -ne 1 ]; then echo "scan-sim-cut: other chains failed too"; exit 1; fi; \
	echo "scan-sim-cut: failed as expected, on chain $(SCAN_CUT_CHAIN) alone"

# Check in four states that no control output is unknown after any reset
reset-x: $(check_netlist) $(cell_models)
	@echo "reset-x: control outputs of $(check_netlist) after each reset"
	@mkdir -p $(CHECK_BUILD)/reset_x
	set -o pipefail; cd $(CHECK_BUILD)/reset_x && $(SIMULATE) --top reset_x_tb -nospecify \
	  $(abspath tb/reset_x_tb.sv $(check_netlist)) $(netlist_models) 2>&1 | tee reset_x.log

# Measure insertion delay and skew of the fast clocks against one grade's constraints
clock-measure: $(CLOCK_DB)
	@mkdir -p $(CHECK_BUILD)
	set -o pipefail; CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) BUFFER_PERIOD_PS=$(CHECK_BUFFER_PERIOD_PS) \
	  $(CHECK_LAYOUT) scripts/clock_measure.tcl 2>&1 | tee $(CHECK_BUILD)/clock_measure_$(CHECK_BUFFER_PERIOD_PS).log

# Show that the measurement fails when the constraints derate the clock paths further
# The nominal tree meets both limits, so each failure shows that the derate of the
# constraints reached the arrival that it belongs to. A late derate of 1.20 must break
# fabric_clk's insertion and both skews, but not buffer_clk's insertion. An early
# derate of 0.80 must break both skews and neither insertion.
CLOCK_CASE_DIR = $(CHECK_BUILD)/clock_case
clock_case = env CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) BUFFER_PERIOD_PS=$(CHECK_BUFFER_PERIOD_PS) \
  CLOCK_SDC=tests/cases/$(1) $(CHECK_LAYOUT) scripts/clock_measure.tcl

clock-measure-case: $(CLOCK_DB)
	@mkdir -p $(CLOCK_CASE_DIR)
	@scripts/expect_failure.sh "clock-measure-case late derate 1.20, buffer_clk at $(CHECK_BUFFER_PERIOD_PS) ps" \
	  $(CLOCK_CASE_DIR)/late_derate_$(CHECK_BUFFER_PERIOD_PS).log 3 \
	  "FAIL: fabric_clk insertion" "FAIL: fabric_clk skew" "FAIL: buffer_clk skew" "pass: buffer_clk insertion" \
	  -- $(call clock_case,clock_late_derate.sdc)
	@scripts/expect_failure.sh "clock-measure-case early derate 0.80, buffer_clk at $(CHECK_BUFFER_PERIOD_PS) ps" \
	  $(CLOCK_CASE_DIR)/early_derate_$(CHECK_BUFFER_PERIOD_PS).log 2 \
	  "FAIL: fabric_clk skew" "FAIL: buffer_clk skew" "pass: fabric_clk insertion" "pass: buffer_clk insertion" \
	  -- $(call clock_case,clock_early_derate.sdc)
	@echo "clock-measure-case: both derated trees failed as expected, on the items that each derate reaches"

# Simulate both clock controllers through func, shift and capture at one grade's buffer period
occ-sim:
	@mkdir -p $(CHECK_BUILD)/occ
	set -o pipefail; $(OCC_SIMULATE) tb/occ_tb.f -GBUFFER_PERIOD_PS=$(CHECK_BUFFER_PERIOD_PS) \
	  2>&1 | tee $(CHECK_BUILD)/occ/occ_$(CHECK_BUFFER_PERIOD_PS).log

# Random two-state start of the design, one seed for the state and the run
RANDOM_START = --threads 1 --seed $(1) --two-state=random:$(1) --two-state-module $(DESIGN_NAME)

# A failed assertion or $error in a source under rtl/, as the simulator reports it
FAILED_CHECK_PATTERN = ^ERROR: (?P<path>[^ ]*rtl/[A-Za-z0-9_]+\.sv):(?P<line>[0-9]+): (?P<message>.*)

# Message of a failed assertion that has no action block
UNNAMED_CHECK_PATTERN = ^\[ProcAssertFail\] (concurrent|immediate) assertion failed$$
