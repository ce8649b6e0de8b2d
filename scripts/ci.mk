# Continuous integration

CI_CONFIG ?= signoff/$(DESIGN_NAME).toml
CI_CONFIG_1100 ?= signoff/$(DESIGN_NAME)_1100.toml
CI_OUT ?= build/signoff
CI_CHECKS := function flow floorplan spares shift-cuts equivalence early controllers

.PHONY: ci ci-function ci-layout ci-flow ci-floorplan ci-spares ci-shift-cuts ci-equivalence ci-early ci-controllers

# Run the bench side and the layout side together
ci:
	@echo "ci: $(CI_CHECKS)"
	@$(MAKE) --no-print-directory -j2 ci-function ci-layout
	@echo "ci: $(words $(CI_CHECKS)) passed, 0 failed"

# Bench, coverage and mutants in sign-off at grade 1000, the bench's failing case, the
# bench from a random start with its case and the case's bad inputs, the STATUS flags'
# proofs and their cases, the bench with the flag checks on a copy in which the clear
# wins, the rule tests with their cases, and the bench at grade 1100 against its
# throughput goals
ci-function:
	signoff run $(CI_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/ci-function
	$(MAKE) --no-print-directory bench-case
	$(MAKE) --no-print-directory random-start random-start-case random-start-case-bad
	$(MAKE) --no-print-directory status-flags-proof status-flags-proof-case status-flags-case
	$(MAKE) --no-print-directory rules-bench rules-bench-case
	$(MAKE) --no-print-directory grade-designs
	signoff run $(CI_CONFIG_1100) --only lock,design,bench -j 4 --out $(CI_OUT)/ci-function-1100

# Flow through placement, then the checks that read its result
ci-layout:
	@$(MAKE) --no-print-directory ci-flow
	@$(MAKE) --no-print-directory ci-floorplan
	@$(MAKE) --no-print-directory ci-spares
	@$(MAKE) --no-print-directory ci-shift-cuts
	@$(MAKE) --no-print-directory ci-equivalence
	@$(MAKE) --no-print-directory ci-early
	@$(MAKE) --no-print-directory ci-controllers

ci-flow:
	@echo "ci: flow through placement, buffer_clk at $(BUFFER_PERIOD_PS) ps"
	$(MAKE) --no-print-directory place

ci-floorplan:
	@echo "ci: floorplan and scan targets"
	$(MAKE) --no-print-directory check-floorplan check-floorplan-case check-floorplan-spare-case check-floorplan-spare-used-case

ci-spares:
	@echo "ci: spare-cell inventory and coverage of the placed design"
	$(MAKE) --no-print-directory spare-inventory spare-coverage spare-coverage-case spare-rule-case SPARE_STAGE=6_place

ci-shift-cuts:
	@echo "ci: shift-mode hold cuts of the placed design"
	$(MAKE) --no-print-directory shift-cuts shift-cuts-case

ci-equivalence:
	@echo "ci: placed netlist against the RTL"
	$(MAKE) --no-print-directory equiv

# Both grades' constraints side by side, each run in its own folder
ci-early: grade-designs
	@echo "ci: constraints and taps of the placed design at grades 1000 and 1100"
	@mkdir -p $(CI_OUT)
	@signoff run $(CI_CONFIG_1100) --early $(RESULTS_DIR)/6_place.def -j 4 --out $(CI_OUT)/ci-early-1100 \
	  > $(CI_OUT)/ci-early-1100.log 2>&1 & early_1100=$$!; \
	signoff run $(CI_CONFIG) --early $(RESULTS_DIR)/6_place.def -j 4 --out $(CI_OUT)/ci-early; status=$$?; \
	wait $$early_1100; status_1100=$$?; \
	cat $(CI_OUT)/ci-early-1100.log; \
	if [ $$status -ne 0 ] || [ $$status_1100 -ne 0 ]; then echo "ci: early sign-off failed (grade 1000 exit $$status, grade 1100 exit $$status_1100)"; exit 1; fi

ci-controllers:
	@echo "ci: clock controller simulation and its case at each grade's buffer period"
	$(MAKE) --no-print-directory occ-sim occ-sim-case CHECK_BUFFER_PERIOD_PS=$(GRADE_PERIOD_PS_1000)
	$(MAKE) --no-print-directory occ-sim occ-sim-case CHECK_BUFFER_PERIOD_PS=$(GRADE_PERIOD_PS_1100)
