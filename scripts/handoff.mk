# Hand-off checks

VIEW_CHECK_DIR ?= $(RESULTS_DIR)/checks/views
VIEW_RECORD := $(VIEW_CHECK_DIR)/views_check.txt
VIEW_NETLIST := $(VIEWS_DIR)/$(DESIGN_NAME).v
VIEW_SPEF := $(VIEWS_DIR)/$(DESIGN_NAME).spef
VIEW_LEF := $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEW_FUNC_SDC := $(VIEWS_DIR)/$(DESIGN_NAME)_func.sdc
STA := sta -no_init -no_splash -threads 4 -exit

# How far a port figure of the Liberty view may stray from the routed block
# At the comparison's own load and slews the view should give the block's figure but
# for interpolation, so it may be optimistic by little. Where it asks more of the top
# than the block needs, it costs margin but hides no failure.
LIBERTY_OPTIMISM_PS ?= 2
LIBERTY_PESSIMISM_PS ?= 20

# Kit Liberty of one corner (SS, TT or FF) for the flavors in use, and the macros
nldm_dir := $(PLATFORM_DIR)/lib/NLDM
view_libraries = $(foreach vt,$(FLOW_VT),$(addprefix $(nldm_dir)/asap7sc7p5t_,INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib)) $(nldm_dir)/fakeram7_2048x39.lib $(nldm_dir)/fakeregfile_128x64.lib
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

.PHONY: views-check views-check-case views-check-lef views-check-gds occ-sim-case occ-record

# Read each view back in a fresh session of the tool that takes it
views-check: $(VIEWS_DIR)/views.txt
	@mkdir -p $(VIEW_CHECK_DIR)
	@echo "views-check: $(words $(VIEW_SDC_NAMES)) SDC, the LEF, the GDS and $(words $(VIEW_CORNERS)) Liberty views of $(VIEWS_DIR)"
	@failed=""; rm -f $(VIEW_RECORD).new; \
	for part in $(addprefix sdc-,$(VIEW_SDC_NAMES)) lef gds $(addprefix liberty-,$(VIEW_CORNERS)); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory views-check-$$part > $(VIEW_CHECK_DIR)/$$part.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E "^(sdc|lef|gds|timing|liberty)[^:]*: " $(VIEW_CHECK_DIR)/$$part.log | grep -vE "^sdc:   |^lef: rule |^timing: .* arc sets of role" | sed "s/^/$$part | /" >> $(VIEW_RECORD).new; \
	  if [ $$status -eq 0 ]; then verdict=pass; else verdict=FAIL; failed="$$failed $$part"; fi; \
	  echo "$$part | $$verdict in $$seconds s, log $(VIEW_CHECK_DIR)/$$part.log" | tee -a $(VIEW_RECORD).new; \
	done; \
	mv $(VIEW_RECORD).new $(VIEW_RECORD); \
	if [ -n "$$failed" ]; then echo "views-check: FAILED:$$failed (record in $(VIEW_RECORD))"; exit 1; fi; \
	echo "views-check: every view read back, record in $(VIEW_RECORD)"

# SDC of one mode and grade, alone on the routed netlist with the slow corner's Liberty,
# and its buffer_clk at the grade's period
view_grade = $(or $(filter $(firstword $(subst _, ,$(1))),$(SPEED_GRADES)),1000)
view_period_check = grep -qE "^sdc: clock buffer_clk +period +$(2)\.0 " $(1) \
  || { echo "sdc: FAIL: buffer_clk is not at $(2) ps in $(1)"; exit 1; }; echo "sdc: buffer_clk at $(2) ps"

views-check-sdc-%:
	@mkdir -p $(VIEW_CHECK_DIR)
	set -o pipefail; VIEW_SDC=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.sdc VIEW_NETLIST=$(VIEW_NETLIST) \
	  VIEW_LIBERTY="$(call view_libraries,SS)" VIEW_FILES="$(wildcard $(VIEWS_DIR)/$(DESIGN_NAME)*)" \
	  $(STA) scripts/sdc_readback.tcl 2>&1 | tee $(VIEW_CHECK_DIR)/sdc_$*.txt
	@$(call view_period_check,$(VIEW_CHECK_DIR)/sdc_$*.txt,$(GRADE_PERIOD_PS_$(call view_grade,$*)))

# LEF pins against the floorplan's rules
views-check-lef:
	python3 scripts/lef_pins.py $(VIEW_LEF) --macro $(DESIGN_NAME) --floorplan flow/floorplan.tcl --netlist $(VIEW_NETLIST)

# GDS in the layout viewer's reader, against the LEF's outline
views-check-gds:
	python3 scripts/gds_readback.py $(VIEWS_DIR)/$(DESIGN_NAME).gds --lef $(VIEW_LEF) --macro $(DESIGN_NAME)

# Liberty of one corner, and the routed block at that corner in a session of its own
$(VIEW_CHECK_DIR)/wrapper.v: $(VIEW_NETLIST) scripts/view_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/view_wrapper.py $(VIEW_NETLIST) $(DESIGN_NAME) $@

$(VIEW_CHECK_DIR)/block_%.txt: $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEW_FUNC_SDC) scripts/port_timing.tcl
	@mkdir -p $(@D)
	TIMING_SIDE=block VIEW_CORNER=$* TIMING_OUT=$@ VIEW_FUNC_SDC=$(VIEW_FUNC_SDC) \
	  VIEW_LIBERTY="$(call view_libraries,$(call upper,$*))" VIEW_NETLIST=$(VIEW_NETLIST) VIEW_SPEF=$(VIEW_SPEF) \
	  $(STA) scripts/port_timing.tcl

views-check-liberty-%: $(VIEW_CHECK_DIR)/wrapper.v $(VIEW_CHECK_DIR)/block_%.txt
	TIMING_SIDE=model VIEW_CORNER=$* TIMING_OUT=$(VIEW_CHECK_DIR)/model_$*.txt VIEW_FUNC_SDC=$(VIEW_FUNC_SDC) \
	  VIEW_MODEL=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.lib WRAPPER_NETLIST=$(VIEW_CHECK_DIR)/wrapper.v \
	  $(STA) scripts/port_timing.tcl
	python3 scripts/port_timing_compare.py $(VIEW_CHECK_DIR)/model_$*.txt $(VIEW_CHECK_DIR)/block_$*.txt \
	  --corner $* --optimism-ps $(LIBERTY_OPTIMISM_PS) --pessimism-ps $(LIBERTY_PESSIMISM_PS)

# Show that each read-back fails on a bad input, for the right reason
CASE_DIR ?= $(VIEW_CHECK_DIR)/cases
expect_failure = scripts/expect_failure.sh
sdc_case = VIEW_SDC=tests/cases/$(1) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_LIBERTY="$(call view_libraries,SS)" \
  VIEW_FILES="$(wildcard $(VIEWS_DIR)/$(DESIGN_NAME)*)" $(STA) scripts/sdc_readback.tcl

views-check-case: $(VIEWS_DIR)/views.txt $(VIEW_CHECK_DIR)/wrapper.v $(VIEW_CHECK_DIR)/block_ss.txt
	@mkdir -p $(CASE_DIR)
	@$(expect_failure) "views-check-case sdc, unresolved pin" $(CASE_DIR)/sdc_unresolved_pin.log 1 \
	  "FAIL: unresolved: .*u_fabric_occ.u_clock_mux.u_gate2.u_icg/ENA.* not found" \
	  -- env $(call sdc_case,sdc_unresolved_pin.sdc)
	@$(expect_failure) "views-check-case sdc, outside file" $(CASE_DIR)/sdc_outside_file.log - \
	  "FAIL: line 4: source of a file outside the view set" \
	  -- env $(call sdc_case,sdc_outside_file.sdc)
	@$(expect_failure) "views-check-case sdc, helper procedures" $(CASE_DIR)/sdc_helper.log - \
	  "FAIL: line 3: defines a procedure" "FAIL: line 6: lane_budget is no command" "FAIL: line 7: at_mean_arrival is no command" \
	  -- env $(call sdc_case,sdc_helper.sdc)
	@cp $(VIEW_FUNC_SDC) $(CASE_DIR)/$(DESIGN_NAME)_1100_func.sdc
	@$(expect_failure) "views-check-case sdc, grade 1000 view in place of grade 1100's" $(CASE_DIR)/sdc_grade.log 1 \
	  "FAIL: buffer_clk is not at $(GRADE_PERIOD_PS_1100) ps" \
	  -- make --no-print-directory views-check-sdc-1100_func VIEWS_DIR=$(CASE_DIR) VIEW_NETLIST=$(VIEW_NETLIST) VIEW_CHECK_DIR=$(CASE_DIR)
	@$(expect_failure) "views-check-case lef, pins moved" $(CASE_DIR)/lef_pin_wrong_side.log 2 \
	  "FAIL: pm_wr_valid on the west edge .*expected east" "FAIL: scan_en on M4, expected M5/M7 on the north edge" \
	  -- python3 scripts/lef_pins.py tests/cases/lef_pin_wrong_side.lef --macro $(DESIGN_NAME) --floorplan flow/floorplan.tcl
	@$(expect_failure) "views-check-case gds, outline" $(CASE_DIR)/gds_outline.log 1 \
	  "FAIL: outline [0-9.]* x [0-9.]* um .*LEF 120.420 x 234.360" \
	  -- python3 scripts/gds_readback.py $(VIEWS_DIR)/$(DESIGN_NAME).gds --lef tests/cases/lef_outline_wide.lef --macro $(DESIGN_NAME)
	python3 tests/cases/liberty_faults.py $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib $(CASE_DIR)/unclocked_ss.lib --unclock ring_clk
	@$(expect_failure) "views-check-case liberty, clock flag dropped" $(CASE_DIR)/liberty_unclocked.log 1 \
	  "FAIL: pin ring_clk is not a clock in the view" \
	  -- env TIMING_SIDE=model VIEW_CORNER=ss TIMING_OUT=$(CASE_DIR)/model_unclocked.txt VIEW_FUNC_SDC=$(VIEW_FUNC_SDC) \
	  VIEW_MODEL=$(CASE_DIR)/unclocked_ss.lib WRAPPER_NETLIST=$(VIEW_CHECK_DIR)/wrapper.v $(STA) scripts/port_timing.tcl
	python3 tests/cases/liberty_faults.py $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib $(CASE_DIR)/shifted_ss.lib --shift-setup lane0_valid -60
	env TIMING_SIDE=model VIEW_CORNER=ss TIMING_OUT=$(CASE_DIR)/model_shifted.txt VIEW_FUNC_SDC=$(VIEW_FUNC_SDC) \
	  VIEW_MODEL=$(CASE_DIR)/shifted_ss.lib WRAPPER_NETLIST=$(VIEW_CHECK_DIR)/wrapper.v $(STA) scripts/port_timing.tcl > $(CASE_DIR)/model_shifted.log
	@# The view reads 60 ps short, less its own setup difference, which lies within 2 ps.
	@$(expect_failure) "views-check-case liberty, setup 60 ps short" $(CASE_DIR)/liberty_shifted.log 1 \
	  "FAIL: lane0_valid setup: view .* optimistic by (5[89]|6[01])\.[0-9]+ ps" \
	  -- python3 scripts/port_timing_compare.py $(CASE_DIR)/model_shifted.txt $(VIEW_CHECK_DIR)/block_ss.txt \
	  --corner ss --optimism-ps $(LIBERTY_OPTIMISM_PS) --pessimism-ps $(LIBERTY_PESSIMISM_PS)
	@echo "views-check-case: every read-back failed on its bad input, for the expected reason"

# Show that the controller simulation fails on a scan gate behind a synchronizer
# Such a gate passes the ring domain's capture pulse on to the fast domains and opens
# late for shift, so their shift counts and captures must fail, and the ring's not.
OCC_CASE_DIR = $(CHECK_BUILD)/occ/case
OCC_CASE_LOG = $(CHECK_BUILD)/occ/synced_scan_gate_$(CHECK_BUFFER_PERIOD_PS).log

occ-sim-case:
	@echo "occ-sim-case: a controller with a synchronized scan gate must fail in the fast domains alone, buffer_clk at $(CHECK_BUFFER_PERIOD_PS) ps"
	@mkdir -p $(OCC_CASE_DIR)
	@patch -s -o - rtl/oq_clock_controller.sv tests/cases/occ_synced_scan_gate.patch > $(OCC_CASE_DIR)/oq_clock_controller.sv
	@sed 's#^rtl/oq_clock_controller.sv$$#$(OCC_CASE_DIR)/oq_clock_controller.sv#' tb/occ_tb.f > $(OCC_CASE_DIR)/occ_tb.f
	@$(OCC_SIMULATE) $(OCC_CASE_DIR)/occ_tb.f -GBUFFER_PERIOD_PS=$(CHECK_BUFFER_PERIOD_PS) > $(OCC_CASE_LOG) 2>&1; status=$$?; \
	grep -E "FAIL|passed" $(OCC_CASE_LOG) | sed "s/^/  case | /"; \
	if [ $$status -eq 0 ]; then echo "occ-sim-case: the simulation passed a synchronized scan gate"; exit 1; fi; \
	for domain in fabric buffer; do \
	  if ! grep -q "FAIL: shift: $$domain clock gave" $(OCC_CASE_LOG); then echo "occ-sim-case: no short shift in the $$domain domain"; exit 1; fi; \
	  if ! grep -q "FAIL: capture: $$domain" $(OCC_CASE_LOG); then echo "occ-sim-case: no failed capture in the $$domain domain"; exit 1; fi; \
	done; \
	if grep -q "FAIL: .*ring" $(OCC_CASE_LOG); then echo "occ-sim-case: the ring domain failed too"; exit 1; fi; \
	echo "occ-sim-case: failed as expected, on shift counts and captures of the fast domains"

# Controller record: the bench's measurements, its verdict and the failing case, at
# each grade's buffer period
OCC_RECORD = $(CHECK_BUILD)/occ/record.txt

occ-record:
	@rm -f $(OCC_RECORD)
	@for period in $(foreach grade,$(SPEED_GRADES),$(GRADE_PERIOD_PS_$(grade))); do \
	  $(MAKE) --no-print-directory occ-sim CHECK_BUFFER_PERIOD_PS=$$period > /dev/null || exit 1; \
	  $(MAKE) --no-print-directory occ-sim-case CHECK_BUFFER_PERIOD_PS=$$period > $(CHECK_BUILD)/occ/case_$$period.log || exit 1; \
	  { echo "buffer_clk at $$period ps:"; grep -E "measure:|passed" $(CHECK_BUILD)/occ/occ_$$period.log; \
	    echo "case tests/cases/occ_synced_scan_gate.patch:"; grep -E "FAIL|passed|occ-sim-case:" $(CHECK_BUILD)/occ/case_$$period.log; } >> $(OCC_RECORD); \
	done
	@cat $(OCC_RECORD)
	@echo "occ-record: written to $(OCC_RECORD)"
