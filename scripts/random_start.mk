# Bench runs from a random start

# Each seed draws the design's whole power-up state, registers and memories, and also
# seeds the bench. Seeds 9, 26, 32, 50 and 53 fired checks in six modules of the RTL before
# the reset qualifiers. Seeds 1, 7 and 13 failed the bench's packet-memory monitor before
# the monitors waited for their domain's first reset.
RANDOM_START_SEEDS ?= 1 7 9 13 26 32 50 53
RANDOM_START_TEST ?= workload
RANDOM_START_DIR ?= build/random_start

# The case takes the qualifiers out of a copy of the RTL
RANDOM_START_CASE ?= tests/cases/random_start_unqualified.patch
RANDOM_START_CASE_SEED ?= 26
RANDOM_START_CASE_EXPECT ?= oq_skid.sv:155 oq_write_arbiter.sv:204 oq_drain.sv:159 oq_free_list.sv:325

random_start_bench_top := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
random_start_bench := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
random_start_models := $(wildcard sim/*.sv)

# Run the bench from the random start of seed $(3) on the RTL files $(2), into log $(1)
random_start_run = $(SIMULATE) $(call RANDOM_START,$(3)) --top $(random_start_bench_top) \
  $(2) $(random_start_models) $(random_start_bench) +test=$(RANDOM_START_TEST) +seed=$(3) > $(1) 2>&1

.PHONY: random-start random-start-case

# Fail if any check of the RTL fires, or if the bench fails
random-start:
	@echo "random-start: $(RANDOM_START_TEST) from a random start, seeds $(RANDOM_START_SEEDS)"
	@rm -rf $(RANDOM_START_DIR)/runs && mkdir -p $(RANDOM_START_DIR)/runs
	@failed=""; \
	for seed in $(RANDOM_START_SEEDS); do \
	  log=$(RANDOM_START_DIR)/runs/seed_$$seed.log; \
	  $(call random_start_run,$$log,$(RTL_FILES),$$seed); status=$$?; \
	  python3 scripts/random_start_check.py $$log --status $$status --pattern '$(FAILED_CHECK_PATTERN)' \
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
	python3 scripts/random_start_check.py $$log --status $$status --pattern '$(FAILED_CHECK_PATTERN)' \
	  --label random-start-case --expect $(RANDOM_START_CASE_EXPECT)
