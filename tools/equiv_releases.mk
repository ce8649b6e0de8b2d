# Equivalence check of the RTL of two releases

# Older release, and the checkout's RTL as the newer one
EQUIV_RELEASE_OLD ?= 32ba3d5
EQUIV_RELEASES_DIR ?= build/equiv/releases
EQUIV_RELEASES_WHOLE_DIR ?= build/equiv/releases_whole
EQUIV_RELEASES_CASE_DIR ?= build/equiv/releases_case
EQUIV_RELEASES_CASE ?= tests/cases/skid_entry_enable.patch
EQUIV_RELEASES_WALL ?= 1800

# Memory wrappers are boxes in every job, since their clock gates differ by design.
# The newer wrappers and skids take scan_en on a pin that the older ones lack.
EQUIV_RELEASES_MEMORIES := oq_regfile_128x64 oq_sram_2048x39
EQUIV_RELEASES_PIN := test_enable

# Instances that carry that pin: six memories, and four skids besides
EQUIV_RELEASES_MEMORY_COUNT := 6
EQUIV_RELEASES_BOX_COUNT := 10

# Kit cells that the RTL instantiates
EQUIV_RELEASES_LIBS := $(filter %RVT_SS_nldm_211120.lib.gz %RVT_SS_nldm_220122.lib.gz %RVT_SS_nldm_220123.lib,$(EQUIV_LIBS))
equiv_releases_lib_copies = $(addprefix libs/,$(patsubst %.gz,%,$(notdir $(EQUIV_RELEASES_LIBS))))
equiv_releases_liberty = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach lib,$(equiv_releases_lib_copies),'$(lib)'))
equiv_releases_files = $$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(abspath $(1)))

.PHONY: equiv-releases equiv-releases-whole equiv-releases-case

# Lay out both releases' RTL in $(1), the newer one with the patch $(2) if given
define equiv_releases_sources
	@rm -rf $(1)
	@mkdir -p $(1)/old $(1)/new
	@echo "equiv-releases: RTL of $(EQUIV_RELEASE_OLD) and of the checkout into $(1)"
	git archive $(EQUIV_RELEASE_OLD) rtl design.json | tar -x -C $(1)/old
	cp --parents $(RTL_FILES) design.json $(1)/new/
	$(if $(2),patch -s -d $(1)/new -p0 < $(2))
endef

# Build one job in folder $(1): golden top $(2), boxes $(3), older sources $(4),
# newer top $(5) from sources $(6), instances that lose the scan pin $(7), template $(8)
define equiv_releases_job
	@mkdir -p $(1)/inputs $(1)/libs $(1)/result
	@for lib in $(EQUIV_RELEASES_LIBS); do \
	  case $$lib in *.gz) zcat $$lib > $(1)/libs/$$(basename $$lib .gz) ;; *) cp $$lib $(1)/libs/ ;; esac || exit 1; \
	done

	@echo "equiv-releases: reference of $(2) from $(EQUIV_RELEASE_OLD)"
	cd $(1) && gatesyn ref --top $(2) $(addprefix --lib ,$(equiv_releases_lib_copies)) $(addprefix --blackbox ,$(3)) \
	  --threads $(THREADS) --findings inputs/findings.txt -o inputs/reference.v $(4) > reference.log 2>&1 \
	  || { tail -20 reference.log; echo "equiv-releases: FAILED, no reference written"; exit 1; }

	@echo "equiv-releases: generic gates of $(5) from the newer RTL"
	cd $(1) && NUM_CORES=$(THREADS) gatesyn $(abspath tools/equiv_releases.tcl) $(5) inputs/newer.gates.v libs \
	  "$(subst $(equiv_space),$(equiv_comma),$(strip $(3)))" $(6) > gates.log 2>&1 \
	  || { tail -20 gates.log; echo "equiv-releases: FAILED, no generic gates written"; exit 1; }
	$(if $(strip $(3)),python3 tools/equiv_box_pins.py $(1)/inputs/newer.gates.v $(1)/inputs/netlist.v \
	  --pin $(EQUIV_RELEASES_PIN) --net scan_en $(addprefix --box ,$(3)) --count $(7),cp $(1)/inputs/newer.gates.v $(1)/inputs/netlist.v)

	sed -e "s/@TOP@/$(2)/" -e "s|@LIBERTY@|$(equiv_releases_liberty)|" -e "s/@THREADS@/$(THREADS)/" \
	  -e "s/@WALL@/$(EQUIV_RELEASES_WALL)/" $(8) > $(1)/job.yaml
endef

# Prove the tops with skids and memories boxed, then the skid alone
equiv-releases:
	$(call equiv_releases_sources,$(EQUIV_RELEASES_DIR))
	$(call equiv_releases_job,$(EQUIV_RELEASES_DIR)/top,$(DESIGN_NAME),$(EQUIV_RELEASES_MEMORIES) oq_skid,\
	  $(call equiv_releases_files,$(EQUIV_RELEASES_DIR)/old),$(DESIGN_NAME),\
	  $(call equiv_releases_files,$(EQUIV_RELEASES_DIR)/new),$(EQUIV_RELEASES_BOX_COUNT),tools/equiv_releases_job.yaml)
	tools/equiv_run.sh $(EQUIV_RELEASES_DIR)/top equivalent
	$(call equiv_releases_job,$(EQUIV_RELEASES_DIR)/skid,oq_skid,,$(abspath $(EQUIV_RELEASES_DIR)/old/rtl/oq_skid.sv),\
	  oq_skid_functional,$(abspath $(addprefix $(EQUIV_RELEASES_DIR)/new/rtl/,oq_clock_gate.sv oq_skid.sv) tools/equiv_skid_functional.sv),\
	  0,tools/equiv_skid_job.yaml)
	tools/equiv_run.sh $(EQUIV_RELEASES_DIR)/skid equivalent
	@echo "equiv-releases: PASS, the tops with boxed skids and the skids alone are equivalent"

# Prove the whole tops at once, with only the memories boxed
equiv-releases-whole:
	$(call equiv_releases_sources,$(EQUIV_RELEASES_WHOLE_DIR))
	$(call equiv_releases_job,$(EQUIV_RELEASES_WHOLE_DIR)/whole,$(DESIGN_NAME),$(EQUIV_RELEASES_MEMORIES),\
	  $(call equiv_releases_files,$(EQUIV_RELEASES_WHOLE_DIR)/old),$(DESIGN_NAME),\
	  $(call equiv_releases_files,$(EQUIV_RELEASES_WHOLE_DIR)/new),$(EQUIV_RELEASES_MEMORY_COUNT),tools/equiv_releases_job.yaml)
	tools/equiv_run.sh $(EQUIV_RELEASES_WHOLE_DIR)/whole equivalent

# Show that the skid job fails on a skid with one enable term dropped
equiv-releases-case:
	$(call equiv_releases_sources,$(EQUIV_RELEASES_CASE_DIR),$(EQUIV_RELEASES_CASE))
	@! cmp -s rtl/oq_skid.sv $(EQUIV_RELEASES_CASE_DIR)/new/rtl/oq_skid.sv \
	  || { echo "equiv-releases: FAILED, the case leaves the skid as it is"; exit 1; }
	$(call equiv_releases_job,$(EQUIV_RELEASES_CASE_DIR)/skid,oq_skid,,$(abspath $(EQUIV_RELEASES_CASE_DIR)/old/rtl/oq_skid.sv),\
	  oq_skid_functional,$(abspath $(addprefix $(EQUIV_RELEASES_CASE_DIR)/new/rtl/,oq_clock_gate.sv oq_skid.sv) tools/equiv_skid_functional.sv),\
	  0,tools/equiv_skid_job.yaml)
	tools/equiv_run.sh $(EQUIV_RELEASES_CASE_DIR)/skid different
