# Floorplan and scan target check

RESULTS_DIR ?= build/achinsk_oq
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SCAN_CHAIN_FILE ?= $(RESULTS_DIR)/scan_chains.txt
CHECK_FLOORPLAN_DEF ?= $(RESULTS_DIR)/2_floorplan.def
CHECK_PLACED_DEF ?= $(RESULTS_DIR)/6_place.def
CHECK_ROUTED_DEF ?=
CHECK_SETTINGS ?= $(wildcard flow/*.tcl)
CHECK_LEFS := $(addprefix $(PLATFORM_DIR)/lef/, \
  asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram7_2048x39.lef \
  fakeregfile_128x64.lef)

.PHONY: check-floorplan check-floorplan-case

# Hold the placed design and the flow's settings to the targets
check-floorplan: $(CHECK_PLACED_DEF) $(CHECK_FLOORPLAN_DEF)
	python3 scripts/floorplan_check.py --lef $(CHECK_LEFS) \
	  --floorplan-def $(CHECK_FLOORPLAN_DEF) --placed-def $(CHECK_PLACED_DEF) \
	  --chains $(SCAN_CHAIN_FILE) --settings $(CHECK_SETTINGS) \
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

# Hold the share of SLVT cells to its limit
CHECK_SLVT_DEF ?= $(CHECK_PLACED_DEF)

.PHONY: slvt-share
slvt-share: $(CHECK_SLVT_DEF)
	python3 scripts/slvt_share.py $(CHECK_SLVT_DEF)
