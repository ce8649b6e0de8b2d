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

# Threshold flavors whose libraries layout reads; SLVT is for the clock tree's buffers
FLOW_VT ?= LVT RVT SLVT

# Speed grade that synthesis and layout close: the buffer_clk period in ps that the
# constraints read (grade 1100; sign-off judges the one layout at both grades)
BUFFER_PERIOD_PS ?= 909

# Scan insertion, called from the floorplan and global placement stages
SCAN_SWAP_TCL ?= flow/scan_swap.tcl
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl
SCAN_CHAIN_FILE := $(RESULTS_DIR)/scan_chains.txt

export DESIGN_NAME PLATFORM_DIR RESULTS_DIR REPORTS_DIR SYNTH_DIR NETLIST SYNTH_SOURCES
export SDC_FILE FLOW_VT BUFFER_PERIOD_PS SCAN_SWAP_TCL SCAN_STITCH_TCL SCAN_CHAIN_FILE
export NUM_CORES := $(THREADS)

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan grid global spares check repair place cts groute route finish views image cells grade-designs signoff signoff-layout clean_layout FORCE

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
INPUTS_views := flow/views.tcl flow/spare_inventory.tcl scripts/spare_rule.py $(VIEW_TIMING_SETTINGS) $(FLOW_COMMON) $(SDC_FILES) $(RESULTS_DIR)/10_final.odb
INPUTS_image := flow/image.tcl $(RESULTS_DIR)/6_place.def

# Rewrite a stamp only when the hash of its inputs changes
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(INPUTS_$*); do \
	  if [ -f $$file ]; then sha256sum $$file; else echo "missing $$file"; fi; \
	done > $@.new
	@echo "FLOW_VT=$(FLOW_VT) BUFFER_PERIOD_PS=$(BUFFER_PERIOD_PS)" >> $@.new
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

# Speed grades of the one layout: name, and buffer_clk period in ps
# Grade 1000 keeps the specification's names, and grade 1100's files carry its name.
SPEED_GRADES := 1000 1100
GRADE_PERIOD_PS_1000 := 1000
GRADE_PERIOD_PS_1100 := 909
grade_name = $(DESIGN_NAME)$(if $(filter-out 1000,$(1)),_$(1))

# Hand-off views: LEF, Liberty per corner, netlist, SPEF, and SDC per mode and grade
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift capture
VIEW_SDC_NAMES := $(foreach grade,$(SPEED_GRADES),$(patsubst $(DESIGN_NAME)_%,%,$(addprefix $(call grade_name,$(grade))_,$(VIEW_MODES))))

$(VIEWS_DIR)/views.txt: $(STAMPS)/views.sha
	@mkdir -p $(VIEWS_DIR) $(LOGS)
	VIEW_KIND=lef VIEW_NAME=abstract $(PLACE_ROUTE) flow/views.tcl 2>&1 | tee $(LOGS)/view_lef.log
	@for corner in $(VIEW_CORNERS); do \
	  VIEW_KIND=liberty VIEW_NAME=$$corner $(PLACE_ROUTE) flow/views.tcl 2>&1 | tee $(LOGS)/view_liberty_$$corner.log || exit 1; \
	done
	@$(foreach grade,$(SPEED_GRADES),for mode in $(VIEW_MODES); do \
	  VIEW_KIND=sdc VIEW_NAME=$$mode VIEW_PREFIX=$(call grade_name,$(grade)) BUFFER_PERIOD_PS=$(GRADE_PERIOD_PS_$(grade)) \
	    $(PLACE_ROUTE) flow/views.tcl 2>&1 | tee $(LOGS)/view_sdc_$(grade)_$$mode.log || exit 1; \
	done;)
	$(call write_spare_inventory,10_final,$(VIEWS_DIR)/$(DESIGN_NAME)_spares.csv,$(LOGS)/view_spares.log)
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
# make signoff builds the layout once from the RTL, with its GDS, views and pictures,
# and judges it at both speed grades side by side with signoff-layout, grade 1000 with
# signoff/achinsk_oq.toml and grade 1100 with signoff/achinsk_oq_1100.toml, each into
# its own folder and log, with the cores shared between the two sign-off runs. It
# fails at the end if either grade failed, and prints both verdicts.
#
# signoff-layout judges the build folder at one grade (SIGNOFF_GRADE). The project's
# own checks of the routed layout run first, then those that read the grade's buffer_clk
# period, and then the sign-off command in full, with the read-back of the views and
# the cases beside it. make signoff runs the layout's own checks and cases with the
# first grade only. Every check runs even when an earlier one fails. The checks hold
# the built stages as they are (make -o), so that they judge the layout that this
# target built even if the flow's scripts change meanwhile, and they write their
# netlist afresh from it. They run in a plain make, not $(MAKE), so that make -n only
# lists them and does not start them.
SIGNOFF_GRADE ?= 1000
SIGNOFF_PERIOD_PS = $(GRADE_PERIOD_PS_$(SIGNOFF_GRADE))
SIGNOFF_CONFIG ?= signoff/$(call grade_name,$(SIGNOFF_GRADE)).toml
SIGNOFF_NAME = $(basename $(notdir $(SIGNOFF_CONFIG)))
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)
SIGNOFF_JOBS ?= 9
SIGNOFF_GRADE_JOBS ?= 7
SIGNOFF_CHECKS := scan-sim reset-x slvt-share check-floorplan shift-cuts random-start spare-coverage status-flags status-flags-proof rules-bench
SIGNOFF_GRADE_CHECKS := clock-measure clock-measure-case occ-sim
SIGNOFF_BESIDE := views-check views-check-case spare-coverage-case
SIGNOFF_CHECK_LOGS := $(RESULTS_DIR)/checks/signoff
SIGNOFF_LOG = $(SIGNOFF_CHECK_LOGS)/signoff_$(SIGNOFF_GRADE).log
SIGNOFF_FAILED := $(SIGNOFF_CHECK_LOGS)/failed_grades.txt
SIGNOFF_ON_ROUTE := CHECK_STAGE=10_final CHECK_SLVT_DEF=$(RESULTS_DIR)/10_final.def CHECK_ROUTED_DEF=$(RESULTS_DIR)/10_final.def
SIGNOFF_HELD := $(addprefix -o ,$(addprefix $(RESULTS_DIR)/,10_final.odb 10_final.def 6_place.def 2_floorplan.def))
SIGNOFF_CHECK_VARS ?=
# --record or --release, passed to the sign-off run of every grade
SIGNOFF_ARGS ?=

# Design description of each grade besides 1000
# Sign-off runs the bench at the first clock's period_ns, so grade 1100's description
# is design.json with buffer_clk's target at the grade's period and its period_ns at
# the even number of ps at or below it, which the bench can time exactly.
grade-designs:
	@$(foreach grade,$(filter-out 1000,$(SPEED_GRADES)),mkdir -p build/grade$(grade) && \
	  python3 scripts/grade_design.py design.json --clock buffer_clk --period-ps $(GRADE_PERIOD_PS_$(grade)) \
	    > build/grade$(grade)/design.json.$$$$ && mv build/grade$(grade)/design.json.$$$$ build/grade$(grade)/design.json && \
	  echo "grade-designs: wrote build/grade$(grade)/design.json" || exit 1;)

signoff: image
	@$(MAKE) --no-print-directory layout-picture LAYOUT_PICTURE=$(RESULTS_DIR)/layout.png
	@mkdir -p $(SIGNOFF_CHECK_LOGS) && rm -f $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory grade-designs
	@pids=""; \
	$(foreach grade,$(SPEED_GRADES),{ $(MAKE) --no-print-directory signoff-layout SIGNOFF_GRADE=$(grade) \
	  SIGNOFF_CONFIG=signoff/$(call grade_name,$(grade)).toml SIGNOFF_OUT=build/signoff/$(call grade_name,$(grade)) \
	  SIGNOFF_JOBS=$(SIGNOFF_GRADE_JOBS) $(if $(filter-out $(firstword $(SPEED_GRADES)),$(grade)),SIGNOFF_CHECKS= SIGNOFF_BESIDE=) \
	  > $(SIGNOFF_CHECK_LOGS)/grade_$(grade).log 2>&1 || echo $(grade) >> $(SIGNOFF_FAILED); } & pids="$$pids $$!"; \
	  echo "signoff: grade $(grade) started, log $(SIGNOFF_CHECK_LOGS)/grade_$(grade).log";) \
	wait $$pids
	@for grade in $(SPEED_GRADES); do cat $(SIGNOFF_CHECK_LOGS)/grade_$$grade.log; done
	@for grade in $(SPEED_GRADES); do \
	  echo "signoff: grade $$grade: $$(grep -h '^SIGNOFF ' $(SIGNOFF_CHECK_LOGS)/signoff_$$grade.log || echo 'no verdict')"; \
	done; \
	if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: FAILED at grade $$(tr '\n' ' ' < $(SIGNOFF_FAILED))(logs in $(SIGNOFF_CHECK_LOGS))"; exit 1; fi; \
	echo "signoff: grades $(SPEED_GRADES) passed, each with its sign-off run and own checks"

signoff-layout: views grade-designs
	@test -n "$(SIGNOFF_PERIOD_PS)" || { echo "signoff: no speed grade $(SIGNOFF_GRADE), only $(SPEED_GRADES)"; exit 1; }
	@grep -q '"$(RESULTS_DIR)/10_final.def"' $(SIGNOFF_CONFIG) || { echo "signoff: $(SIGNOFF_CONFIG) does not read $(RESULTS_DIR)"; exit 1; }
	@grep -q 'BUFFER_PERIOD_PS = "$(SIGNOFF_PERIOD_PS)"' $(SIGNOFF_CONFIG) || { echo "signoff: $(SIGNOFF_CONFIG) does not time buffer_clk at $(SIGNOFF_PERIOD_PS) ps"; exit 1; }
	@mkdir -p $(SIGNOFF_CHECK_LOGS) && rm -f $(SIGNOFF_LOG)
	@$(if $(SIGNOFF_CHECKS),rm -f $(CHECK_BUILD)/10_final.v)
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "signoff: $$check on the routed layout of $(RESULTS_DIR)"; \
	  make --no-print-directory $$check BUILD=$(BUILD) $(SIGNOFF_ON_ROUTE) $(SIGNOFF_CHECK_VARS) $(SIGNOFF_HELD) 2>&1 | tee $(SIGNOFF_CHECK_LOGS)/$$check.log || failed="$$failed $$check"; \
	done; \
	for check in $(SIGNOFF_GRADE_CHECKS); do \
	  echo "signoff: $$check at grade $(SIGNOFF_GRADE), buffer_clk at $(SIGNOFF_PERIOD_PS) ps"; \
	  make --no-print-directory $$check BUILD=$(BUILD) CHECK_BUFFER_PERIOD_PS=$(SIGNOFF_PERIOD_PS) $(SIGNOFF_ON_ROUTE) $(SIGNOFF_CHECK_VARS) $(SIGNOFF_HELD) \
	    2>&1 | tee $(SIGNOFF_CHECK_LOGS)/$${check}_$(SIGNOFF_GRADE).log || failed="$$failed $$check"; \
	done; \
	echo "signoff: sign-off run of $(SIGNOFF_CONFIG) into $(SIGNOFF_OUT), log $(SIGNOFF_LOG)"; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) > $(SIGNOFF_LOG) 2>&1 & signoff_pid=$$!; \
	for check in $(SIGNOFF_BESIDE); do \
	  echo "signoff: $$check beside the sign-off run"; \
	  make --no-print-directory $$check BUILD=$(BUILD) $(SIGNOFF_ON_ROUTE) $(SIGNOFF_CHECK_VARS) $(SIGNOFF_HELD) 2>&1 | tee $(SIGNOFF_CHECK_LOGS)/$$check.log || failed="$$failed $$check"; \
	done; \
	echo "signoff: waiting for the sign-off run"; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	cat $(SIGNOFF_LOG); \
	if [ -n "$$failed" ]; then echo "signoff: grade $(SIGNOFF_GRADE) FAILED:$$failed (logs in $(SIGNOFF_CHECK_LOGS))"; exit 1; fi; \
	echo "signoff: grade $(SIGNOFF_GRADE): the sign-off run of $(SIGNOFF_CONFIG) and all $(words $(SIGNOFF_CHECKS) $(SIGNOFF_GRADE_CHECKS) $(SIGNOFF_BESIDE)) own checks passed"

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
include scripts/status_flags.mk
include scripts/rules_bench.mk
