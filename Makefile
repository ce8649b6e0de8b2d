# Achinsk-OQ build

DESIGN_NAME := achinsk_oq
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

BUILD ?= build/$(DESIGN_NAME)
RESULTS_DIR := $(BUILD)
REPORTS_DIR := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
VIEWS_DIR := $(RESULTS_DIR)/views

# Sources: the RTL as design.json lists it, packages first
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*_pkg.sv rtl/*.sv | awk '!seen[$$0]++')
SYNTH_SOURCES = $(RTL_FILES)

# Constraints: the flow reads its own mode; sign-off reads func, shift and capture
SDC_FILE := constraints/$(DESIGN_NAME)_flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

# Threshold flavors that layout may use
FLOW_VT ?= LVT RVT

# Scan insertion, called from the floorplan and global placement stages
SCAN_SWAP_TCL ?= flow/scan_swap.tcl
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl
SCAN_CHAIN_FILE := $(RESULTS_DIR)/scan_chains.txt

export DESIGN_NAME PLATFORM_DIR RESULTS_DIR REPORTS_DIR SYNTH_DIR NETLIST SYNTH_SOURCES
export SDC_FILE FLOW_VT SCAN_SWAP_TCL SCAN_STITCH_TCL SCAN_CHAIN_FILE
export NUM_CORES := $(THREADS)

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan grid global spares check repair place cts groute route finish views image cells signoff signoff-base signoff-layout clean_layout FORCE

all: place

# Stage inputs
# A stage is redone when the content of its inputs changes, not their dates: each stamp
# holds a hash of the stage's scripts, constraints, settings and the previous result.
FLOW_COMMON := flow/common.tcl
INPUTS_synth := $(RTL_FILES) tools/synth.tcl $(SDC_FILES)
INPUTS_setup := flow/setup.tcl $(FLOW_COMMON) $(SDC_FILES) $(NETLIST)
INPUTS_floorplan := flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILES) $(SCAN_SWAP_TCL) $(wildcard flow/scan_domains.tcl) $(RESULTS_DIR)/1_setup.odb
INPUTS_grid := flow/grid.tcl $(FLOW_COMMON) $(SDC_FILES) $(RESULTS_DIR)/2_floorplan.odb
INPUTS_global := flow/global.tcl $(FLOW_COMMON) $(SDC_FILES) $(SCAN_STITCH_TCL) $(wildcard flow/scan_domains.tcl) $(RESULTS_DIR)/3_grid.odb
INPUTS_spares := flow/spares.tcl $(FLOW_COMMON) $(SDC_FILES) $(RESULTS_DIR)/4_global.odb
INPUTS_check := flow/check.tcl $(FLOW_COMMON) $(SDC_FILES) $(RESULTS_DIR)/4_spares.odb
INPUTS_repair := flow/repair.tcl $(FLOW_COMMON) $(SDC_FILES) $(RESULTS_DIR)/4_spares.odb $(REPORTS_DIR)/check.txt
INPUTS_detail := flow/detail.tcl $(FLOW_COMMON) $(SDC_FILES) $(RESULTS_DIR)/5_repair.odb
INPUTS_cts := flow/cts.tcl $(FLOW_COMMON) $(SDC_FILES) $(RESULTS_DIR)/6_place.odb
INPUTS_groute := flow/groute.tcl $(FLOW_COMMON) $(SDC_FILES) $(RESULTS_DIR)/7_cts.odb
INPUTS_route := flow/route.tcl $(FLOW_COMMON) $(SDC_FILES) $(RESULTS_DIR)/8_groute.odb
INPUTS_finish := flow/finish.tcl $(FLOW_COMMON) $(SDC_FILES) $(RESULTS_DIR)/9_route.odb
INPUTS_gds := flow/merge_gds.py $(RESULTS_DIR)/10_final.def
INPUTS_views := flow/views.tcl flow/spare_inventory.tcl $(VIEW_TIMING_SETTINGS) $(FLOW_COMMON) $(SDC_FILES) $(RESULTS_DIR)/10_final.odb
INPUTS_image := flow/image.tcl $(RESULTS_DIR)/6_place.def

# Rewrite a stamp only when the hash of its inputs changes
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(INPUTS_$*); do \
	  if [ -f $$file ]; then sha256sum $$file; else echo "missing $$file"; fi; \
	done > $@.new
	@echo "FLOW_VT=$(FLOW_VT)" >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "make: inputs of $* changed"; fi

FORCE:

# Each stamp waits for the result that it hashes
$(STAMPS)/setup.sha: | $(NETLIST)
$(STAMPS)/floorplan.sha: | $(RESULTS_DIR)/1_setup.odb
$(STAMPS)/grid.sha: | $(RESULTS_DIR)/2_floorplan.odb
$(STAMPS)/global.sha: | $(RESULTS_DIR)/3_grid.odb
$(STAMPS)/spares.sha: | $(RESULTS_DIR)/4_global.odb
$(STAMPS)/check.sha: | $(RESULTS_DIR)/4_spares.odb
$(STAMPS)/repair.sha: | $(RESULTS_DIR)/4_spares.odb $(REPORTS_DIR)/check.txt
$(STAMPS)/detail.sha: | $(RESULTS_DIR)/5_repair.odb
$(STAMPS)/cts.sha: | $(RESULTS_DIR)/6_place.odb
$(STAMPS)/groute.sha: | $(RESULTS_DIR)/7_cts.odb
$(STAMPS)/route.sha: | $(RESULTS_DIR)/8_groute.odb
$(STAMPS)/finish.sha: | $(RESULTS_DIR)/9_route.odb
$(STAMPS)/gds.sha: | $(RESULTS_DIR)/10_final.def
$(STAMPS)/views.sha: | $(RESULTS_DIR)/10_final.odb
$(STAMPS)/image.sha: | $(RESULTS_DIR)/6_place.def

# Run one layout stage in a session of its own
define run_stage
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	@echo "make: stage $(1)"
	$(PLACE_ROUTE) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@echo "make: synthesis of $(words $(RTL_FILES)) files"
	$(SYNTHESIZE) 2>&1 | tee $(LOGS)/synth.log

# Floorplan through detailed placement
$(RESULTS_DIR)/1_setup.odb: $(STAMPS)/setup.sha
	$(call run_stage,setup)

$(RESULTS_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan)

$(RESULTS_DIR)/3_grid.odb: $(STAMPS)/grid.sha
	$(call run_stage,grid)

$(RESULTS_DIR)/4_global.odb: $(STAMPS)/global.sha
	$(call run_stage,global)

# Spare-cell islands among the placed logic
$(RESULTS_DIR)/4_spares.odb: $(STAMPS)/spares.sha
	$(call run_stage,spares)

# Check the flow's constraints in full, and that each mode's constraints name only
# what the design holds
MODE_SDC_FILES := $(addprefix constraints/$(DESIGN_NAME)_,$(addsuffix .sdc,func shift capture))

$(REPORTS_DIR)/check.txt: $(STAMPS)/check.sha
	@mkdir -p $(LOGS) $(REPORTS_DIR)
	@for sdc in $(SDC_FILE) $(MODE_SDC_FILES); do \
	  echo "make: stage check with $$sdc"; \
	  CHECK_SDC=$$sdc $(PLACE_ROUTE) flow/check.tcl 2>&1 | tee $(LOGS)/check_$$(basename $$sdc .sdc).log || exit 1; \
	done
	cat $(foreach sdc,$(SDC_FILE) $(MODE_SDC_FILES),$(REPORTS_DIR)/check_$(basename $(notdir $(sdc))).txt) > $@

$(RESULTS_DIR)/5_repair.odb: $(STAMPS)/repair.sha
	$(call run_stage,repair)

$(RESULTS_DIR)/6_place.odb: $(STAMPS)/detail.sha
	$(call run_stage,detail)

$(RESULTS_DIR)/7_cts.odb: $(STAMPS)/cts.sha
	$(call run_stage,cts)

$(RESULTS_DIR)/8_groute.odb: $(STAMPS)/groute.sha
	$(call run_stage,groute)

$(RESULTS_DIR)/9_route.odb: $(STAMPS)/route.sha
	$(call run_stage,route)

$(RESULTS_DIR)/10_final.odb: $(STAMPS)/finish.sha
	$(call run_stage,finish)

$(RESULTS_DIR)/2_floorplan.def: $(RESULTS_DIR)/2_floorplan.odb
$(RESULTS_DIR)/4_global.def: $(RESULTS_DIR)/4_global.odb
$(RESULTS_DIR)/4_spares.def: $(RESULTS_DIR)/4_spares.odb
$(RESULTS_DIR)/6_place.def: $(RESULTS_DIR)/6_place.odb
$(RESULTS_DIR)/10_final.def: $(RESULTS_DIR)/10_final.odb

floorplan: $(RESULTS_DIR)/2_floorplan.odb
grid: $(RESULTS_DIR)/3_grid.odb
global: $(RESULTS_DIR)/4_global.odb
spares: $(RESULTS_DIR)/4_spares.odb
check: $(REPORTS_DIR)/check.txt
repair: $(RESULTS_DIR)/5_repair.odb
place: $(RESULTS_DIR)/6_place.odb cells
cts: $(RESULTS_DIR)/7_cts.odb
groute: $(RESULTS_DIR)/8_groute.odb
route: $(RESULTS_DIR)/9_route.odb
finish: $(RESULTS_DIR)/$(DESIGN_NAME).gds
views: $(VIEWS_DIR)/views.txt

# GDS: the routed layout with the cells' drawn views
# The memory macros come without one and stay empty cells.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(RESULTS_DIR)/$(DESIGN_NAME).gds: $(STAMPS)/gds.sha
	@mkdir -p $(LOGS)
	klayout -zz -r flow/merge_gds.py -rd def_file=$(RESULTS_DIR)/10_final.def \
	  -rd lyt_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" \
	  -rd allow_empty="fakeram7_* fakeregfile_*" -rd out_file=$@ 2>&1 | tee $(LOGS)/gds.log

# Hand-off views: LEF, Liberty per corner, netlist, SPEF and SDC per mode
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift capture

$(VIEWS_DIR)/views.txt: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	VIEW_KIND=lef VIEW_NAME=abstract $(PLACE_ROUTE) flow/views.tcl 2>&1 | tee $(LOGS)/view_lef.log
	@for corner in $(VIEW_CORNERS); do \
	  VIEW_KIND=liberty VIEW_NAME=$$corner $(PLACE_ROUTE) flow/views.tcl 2>&1 | tee $(LOGS)/view_liberty_$$corner.log || exit 1; \
	done
	@for mode in $(VIEW_MODES); do \
	  VIEW_KIND=sdc VIEW_NAME=$$mode $(PLACE_ROUTE) flow/views.tcl 2>&1 | tee $(LOGS)/view_sdc_$$mode.log || exit 1; \
	done
	SPARE_INVENTORY=$(VIEWS_DIR)/$(DESIGN_NAME)_spares.csv $(PLACE_ROUTE) flow/spare_inventory.tcl 2>&1 | tee $(LOGS)/view_spares.log
	cp $(RESULTS_DIR)/$(DESIGN_NAME).v $(RESULTS_DIR)/$(DESIGN_NAME).spef $(VIEWS_DIR)/
	cp $(RESULTS_DIR)/$(DESIGN_NAME).gds $(VIEWS_DIR)/
	cd $(VIEWS_DIR) && ls -l $(DESIGN_NAME).* $(DESIGN_NAME)_*.* > views.txt

$(VIEWS_DIR)/views.txt: $(RESULTS_DIR)/$(DESIGN_NAME).gds

# Picture of the placed layout
image: $(RESULTS_DIR)/6_place.png

$(RESULTS_DIR)/6_place.png: $(STAMPS)/image.sha
	@mkdir -p $(LOGS)
	@rm -f $@
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl 2>&1 | tee $(LOGS)/image.log
	@test -s $@

# Picture of the routed layout for runs/, in 64 colors, with the spare-cell islands framed
# After a metal-only change the used spares are dotted red and the nets that the change
# routed again are drawn in yellow.
LAYOUT_PICTURE ?= runs/layout.png
LAYOUT_NETS = $(wildcard $(RESULTS_DIR)/eco_route.txt)

.PHONY: layout-picture
layout-picture: $(RESULTS_DIR)/10_final.def $(VIEWS_DIR)/views.txt
	@mkdir -p $(LOGS) $(dir $(LAYOUT_PICTURE))
	IMAGE_STAGE=10_final IMAGE_WIDTH=300 QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/image.tcl 2>&1 | tee $(LOGS)/layout_picture.log
	marks="$$(python3 scripts/island_marks.py $(RESULTS_DIR)/10_final.def $(VIEWS_DIR)/$(DESIGN_NAME)_spares.csv $(RESULTS_DIR)/10_final.png \
	  $(if $(LAYOUT_NETS),--nets $(LAYOUT_NETS)))" && \
	convert $(RESULTS_DIR)/10_final.png -fill none -stroke white -strokewidth 3 -draw "$$marks" -colors 64 $(LAYOUT_PICTURE)

# Cell counts at synthesis and at placement
cells: $(RESULTS_DIR)/6_place.odb
	@cat $(REPORTS_DIR)/cells_synth.txt $(REPORTS_DIR)/cells_place.txt | tee $(REPORTS_DIR)/cells.txt

# Sign-off
# make signoff judges release 2.1: it builds release 2.0 from the RTL, the patched
# sources and their synthesis, the metal-only change on the routed base (with the base's
# spare inventory, which the change script reads), the change's GDS, views and layout
# picture, and then judges the change's folder with its own configuration. make
# signoff-base judges release 2.0 alone in its own folder.
#
# In the folder judged, the project's own checks run on the routed layout, and the
# sign-off command runs in full, with the read-back of the views beside it. Every check
# runs even when an earlier one fails, and the target fails at the end if any did. The
# checks hold the built stages as they are (make -o), so that they judge the layout
# that this target built even if the flow's scripts change meanwhile, and they write
# their netlist afresh from it. They run in a plain make, not $(MAKE), so that make -n
# only lists them and does not start them. signoff-layout judges any build folder with
# the configuration that reads it.
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)
SIGNOFF_JOBS ?= 9
SIGNOFF_CHECKS := scan-sim reset-x clock-measure slvt-share check-floorplan shift-cuts occ-sim random-start spare-coverage
SIGNOFF_BESIDE := views-check views-check-case spare-coverage-case
SIGNOFF_CHECK_LOGS := $(RESULTS_DIR)/checks/signoff
SIGNOFF_ON_ROUTE := CHECK_STAGE=10_final CHECK_SLVT_DEF=$(RESULTS_DIR)/10_final.def CHECK_ROUTED_DEF=$(RESULTS_DIR)/10_final.def
SIGNOFF_HELD := $(addprefix -o ,$(addprefix $(RESULTS_DIR)/,10_final.odb 10_final.def 6_place.def 2_floorplan.def))
SIGNOFF_CHECK_VARS ?=
# --record or --release, passed to the sign-off run
SIGNOFF_ARGS ?=

# The change keeps every cell of its base, so its floorplan and placement are the
# base's, read from the base's folder. The chains, the bench and all else are the
# change's own.
ECO_CONFIG ?= signoff/$(DESIGN_NAME)_eco.toml
ECO_SIGNOFF_VARS = CHECK_FLOORPLAN_DEF=$(ECO_START)/2_floorplan.def CHECK_PLACED_DEF=$(ECO_START)/6_place.def \
  CHECK_CHAIN_DEF=$(ECO_BUILD)/10_final.def RANDOM_START_DESIGN=$(ECO_DESIGN)

signoff: eco-sources eco-synth
	@$(MAKE) --no-print-directory eco-picture ECO_PICTURE=$(ECO_BUILD)/layout.png
	@$(MAKE) --no-print-directory signoff-layout BUILD=$(ECO_BUILD) SIGNOFF_CONFIG=$(ECO_CONFIG) $(ECO_HELD) \
	  SIGNOFF_CHECK_VARS="$(ECO_SIGNOFF_VARS)"

signoff-base: image
	@$(MAKE) --no-print-directory signoff-layout

signoff-layout: views
	@grep -q '"$(RESULTS_DIR)/10_final.def"' $(SIGNOFF_CONFIG) || { echo "signoff: $(SIGNOFF_CONFIG) does not read $(RESULTS_DIR)"; exit 1; }
	@mkdir -p $(SIGNOFF_CHECK_LOGS)
	@rm -f $(CHECK_BUILD)/10_final.v
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check on the routed layout of $(RESULTS_DIR)"; \
	  make --no-print-directory $$check BUILD=$(BUILD) $(SIGNOFF_ON_ROUTE) $(SIGNOFF_CHECK_VARS) $(SIGNOFF_HELD) 2>&1 | tee $(SIGNOFF_CHECK_LOGS)/$$check.log || failed="$$failed $$check"; \
	done; \
	echo "signoff: sign-off run of $(SIGNOFF_CONFIG) into $(SIGNOFF_OUT), log $(SIGNOFF_CHECK_LOGS)/signoff.log"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) > $(SIGNOFF_CHECK_LOGS)/signoff.log 2>&1 & signoff_pid=$$!; \
	for check in $(SIGNOFF_BESIDE); do \
	  echo "signoff: $$check beside the sign-off run"; \
	  make --no-print-directory $$check BUILD=$(BUILD) $(SIGNOFF_ON_ROUTE) $(SIGNOFF_CHECK_VARS) $(SIGNOFF_HELD) 2>&1 | tee $(SIGNOFF_CHECK_LOGS)/$$check.log || failed="$$failed $$check"; \
	done; \
	echo "signoff: waiting for the sign-off run"; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	cat $(SIGNOFF_CHECK_LOGS)/signoff.log; \
	if [ -n "$$failed" ]; then echo "signoff: FAILED:$$failed (logs in $(SIGNOFF_CHECK_LOGS))"; exit 1; fi; \
	echo "signoff: the sign-off run of $(SIGNOFF_CONFIG) and all $(words $(SIGNOFF_CHECKS) $(SIGNOFF_BESIDE)) own checks passed"

clean_layout:
	rm -rf $(RESULTS_DIR)/*.odb $(RESULTS_DIR)/*.def $(STAMPS) $(REPORTS_DIR) $(LOGS)
include tools/equiv.mk
include scripts/checks.mk
include tools/checks.mk
include scripts/random_start.mk
include scripts/shift_cuts.mk
include scripts/ci.mk
include scripts/handoff.mk
include scripts/power.mk
include scripts/eco.mk
include scripts/spares.mk
include scripts/eco_bench.mk
