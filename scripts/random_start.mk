# Bench runs from a random start

# Each seed draws the design's whole power-up state, registers and memories, and also
# seeds the bench. Seeds 9, 26, 32, 50 and 53 fired checks in six modules of the RTL before
# the reset qualifiers. Seeds 1, 7 and 13 failed the bench's packet-memory monitor before
# the monitors waited for their domain's first reset.
RANDOM_START_SEEDS ?= 1 7 9 13 26 32 50 53
RANDOM_START_TEST ?= workload
RANDOM_START_DIR ?= build/random_start

# The case takes the qualifiers out of a copy of the RTL
# Its checks are named by file and message, or by label or expression where the
# check has no message, since line numbers move with every edit of the RTL.
RANDOM_START_CASE ?= tests/cases/random_start_unqualified.patch
RANDOM_START_CASE_SEED ?= 26
RANDOM_START_CASE_EXPECT ?= tests/cases/random_start_unqualified.expect

# The design description gives the RTL and the bench; an ECO's sign-off names its patched copies
RANDOM_START_DESIGN ?= design.json
random_start_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RANDOM_START_DESIGN)"))["files"]))')
random_start_bench_top = $(shell python3 -c 'import json; print(json.load(open("$(RANDOM_START_DESIGN)"))["bench"]["top"])')
random_start_bench = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RANDOM_START_DESIGN)"))["bench"]["files"]))')
random_start_models := $(wildcard sim/*.sv)
random_start_patterns = --pattern '$(FAILED_CHECK_PATTERN)' --unnamed '$(UNNAMED_CHECK_PATTERN)'

# Run the bench from the random start of seed $(3) on the RTL files $(2), into log $(1)
random_start_run = $(SIMULATE) $(call RANDOM_START,$(3)) --top $(random_start_bench_top) \
  $(2) $(random_start_models) $(random_start_bench) +test=$(RANDOM_START_TEST) +seed=$(3) > $(1) 2>&1

.PHONY: random-start random-start-case random-start-case-bad

# Fail if any check of the RTL fires, or if the bench fails
random-start:
	@echo "random-start: $(RANDOM_START_TEST) from a random start, seeds $(RANDOM_START_SEEDS)"
	@rm -rf $(RANDOM_START_DIR)/runs && mkdir -p $(RANDOM_START_DIR)/runs
	@failed=""; \
	for seed in $(RANDOM_START_SEEDS); do \
	  log=$(RANDOM_START_DIR)/runs/seed_$$seed.log; \
	  $(call random_start_run,$$log,$(random_start_rtl),$$seed); status=$$?; \
	  python3 scripts/random_start_check.py $$log --status $$status $(random_start_patterns) \
	    --label "random-start: seed $$seed" || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "random-start: FAILED at seeds$$failed"; exit 1; fi; \
	echo "random-start: all $(words $(RANDOM_START_SEEDS)) seeds passed"

# Show that the RTL without the qualifiers fails on the expected checks, while the
# bench passes its own
random-start-case:
	@echo "random-start-case: the RTL without the reset qualifiers must fail at seed $(RANDOM_START_CASE_SEED)"
	@rm -rf $(RANDOM_START_DIR)/case && mkdir -p $(RANDOM_START_DIR)/case
	@cp -r rtl $(RANDOM_START_DIR)/case/
	patch -p1 -F0 -s --no-backup-if-mismatch -d $(RANDOM_START_DIR)/case < $(RANDOM_START_CASE)
	@log=$(RANDOM_START_DIR)/case/case.log; \
	$(call random_start_run,$$log,$(addprefix $(RANDOM_START_DIR)/case/,$(RTL_FILES)),$(RANDOM_START_CASE_SEED)); status=$$?; \
	python3 scripts/random_start_check.py $$log --status $$status $(random_start_patterns) \
	  --label random-start-case --expect $(RANDOM_START_CASE_EXPECT) --sources $(RANDOM_START_DIR)/case/rtl

# Show that the case fails on a wrong expectation, on a patch that keeps the skid's
# qualifier, and on a log without the bench's verdict
random-start-case-bad: random-start-case
	@echo "random-start-case-bad: five bad inputs, each must fail the case"
	@bad=$(RANDOM_START_DIR)/bad; rm -rf $$bad && mkdir -p $$bad; \
	check() { python3 scripts/random_start_check.py $$1 --status 1 $(random_start_patterns) --label "random-start-case-bad: $$2" \
	  --expect $$3 --sources $(RANDOM_START_DIR)/case/rtl; }; \
	refuse() { if "$$@" > $$bad/out.txt 2>&1; then cat $$bad/out.txt; return 1; fi; \
	  sed -n '/FAILED/,$$p' $$bad/out.txt | grep -v '^make' > $$bad/verdict.txt; \
	  grep -qF "$$reason" $$bad/verdict.txt || { cat $$bad/out.txt; return 1; }; cat $$bad/verdict.txt; }; \
	sed 's/skid overflow/pop of an empty skid/' $(RANDOM_START_CASE_EXPECT) > $$bad/swapped.expect; \
	sed '$$d' $(RANDOM_START_CASE_EXPECT) > $$bad/short.expect; \
	sed 's/skid overflow$$/skid overflow now/' $(RANDOM_START_CASE_EXPECT) > $$bad/renamed.expect; \
	: > $$bad/empty.log; \
	reason="did not fire" refuse check $(RANDOM_START_DIR)/case/case.log "a check that does not fire" $$bad/swapped.expect && \
	reason="not expected" refuse check $(RANDOM_START_DIR)/case/case.log "a check left out" $$bad/short.expect && \
	reason="unusable" refuse check $(RANDOM_START_DIR)/case/case.log "a name not in the file" $$bad/renamed.expect && \
	reason="without the bench" refuse check $$bad/empty.log "an empty log" $(RANDOM_START_CASE_EXPECT) && \
	awk '/^diff / {skip = ($$3 == "a/rtl/oq_skid.sv")} !skip' $(RANDOM_START_CASE) > $$bad/skid_qualified.patch && \
	reason="oq_skid.sv: skid overflow" refuse $(MAKE) --no-print-directory random-start-case \
	  RANDOM_START_DIR=$$bad/run RANDOM_START_CASE=$$bad/skid_qualified.patch || \
	{ echo "random-start-case-bad: the case passed a bad input, or failed for another reason"; exit 1; }; \
	echo "random-start-case-bad: all five bad inputs failed the case"
