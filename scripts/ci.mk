# Continuous integration

CI_CONFIG ?= signoff/achinsk_oq.toml
CI_OUT ?= build/signoff
CI_CHECKS := function flow floorplan spares shift-cuts equivalence early controllers

.PHONY: ci ci-function ci-layout ci-flow ci-floorplan ci-spares ci-shift-cuts ci-equivalence ci-early ci-controllers

# Run the bench side and the layout side together
ci:
	@echo "ci: $(CI_CHECKS)"
	@$(MAKE) --no-print-directory -j2 ci-function ci-layout
	@echo "ci: $(words $(CI_CHECKS)) passed, 0 failed"

# Bench, coverage and mutants in sign-off, the bench's failing case, and the bench
# from a random start with its case and the case's bad inputs, then the bench,
# coverage and mutants of the change's patched sources and the patched bench's case
CI_ECO_CONFIG ?= signoff/achinsk_oq_eco.toml

ci-function:
	signoff run $(CI_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/ci-function
	$(MAKE) --no-print-directory bench-case
	$(MAKE) --no-print-directory random-start random-start-case random-start-case-bad
	$(MAKE) --no-print-directory eco-sources
	signoff run $(CI_ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/ci-function-eco
	$(MAKE) --no-print-directory eco-bench-case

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
	@echo "ci: flow through placement"
	$(MAKE) --no-print-directory place

ci-floorplan:
	@echo "ci: floorplan and scan targets"
	$(MAKE) --no-print-directory check-floorplan check-floorplan-case check-floorplan-spare-case check-floorplan-spare-used-case

ci-spares:
	@echo "ci: spare-cell inventory and coverage of the placed design"
	$(MAKE) --no-print-directory spare-inventory spare-coverage spare-coverage-case SPARE_STAGE=6_place

ci-shift-cuts:
	@echo "ci: shift-mode hold cuts of the placed design"
	$(MAKE) --no-print-directory shift-cuts shift-cuts-case

ci-equivalence:
	@echo "ci: placed netlist against the RTL"
	$(MAKE) --no-print-directory equiv

ci-early:
	@echo "ci: constraints and taps of the placed design"
	signoff run $(CI_CONFIG) --early $(RESULTS_DIR)/6_place.def -j 4 --out $(CI_OUT)/ci-early

ci-controllers:
	@echo "ci: clock controller simulation"
	$(MAKE) --no-print-directory occ-sim
