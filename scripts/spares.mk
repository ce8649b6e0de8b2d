# Spare-cell inventory and coverage

SPARE_STAGE ?= 10_final
SPARE_INVENTORY ?= $(if $(filter 10_final,$(SPARE_STAGE)),$(VIEWS_DIR)/$(DESIGN_NAME)_spares.csv,$(RESULTS_DIR)/spares_$(SPARE_STAGE).csv)
SPARE_DEF ?= $(RESULTS_DIR)/$(SPARE_STAGE).def

.PHONY: spare-inventory spare-coverage spare-coverage-case spare-rule-case

# Write the inventory of stage $(1) to $(2), with the log $(3)
# The router lists each spare's connections, and scripts/spare_rule.py decides from them
# which spares are used, so that the checks and the inventory apply the same rule.
define write_spare_inventory
	SPARE_STAGE=$(1) SPARE_CONNECTIONS=$(RESULTS_DIR)/spare_connections_$(1).txt $(PLACE_ROUTE) flow/spare_inventory.tcl 2>&1 | tee $(3)
	python3 scripts/spare_rule.py --connections $(RESULTS_DIR)/spare_connections_$(1).txt --inventory $(2) 2>&1 | tee -a $(3)
endef

# List every spare with its cell, domain, island, place and state
spare-inventory: $(RESULTS_DIR)/$(SPARE_STAGE).odb
	@mkdir -p $(dir $(SPARE_INVENTORY)) $(LOGS)
	$(call write_spare_inventory,$(SPARE_STAGE),$(SPARE_INVENTORY),$(LOGS)/spare_inventory_$(SPARE_STAGE).log)

# Hold each domain's registers to the plan's distance from a spare flop of their domain
# On the routed layout this reads the inventory of the hand-off views against the DEF,
# so it is also that view's read-back, and views-check leaves the inventory to it.
spare-coverage: $(SPARE_DEF)
	python3 scripts/spare_coverage.py --lef $(CHECK_LEFS) --def $(SPARE_DEF) --inventory $(SPARE_INVENTORY)

# Show that the check fails when the skid islands are left out of the inventory
SPARE_CASE_ISLANDS := tests/cases/spare_islands_removed.txt
SPARE_CASE_DIR ?= $(RESULTS_DIR)/checks/spare_case

spare-coverage-case: $(SPARE_DEF)
	@mkdir -p $(SPARE_CASE_DIR)
	@test -s $(SPARE_INVENTORY) || { echo "spare-coverage-case: no inventory $(SPARE_INVENTORY)"; exit 1; }
	@grep -v -F -f <(sed 's/.*/,&,/' $(SPARE_CASE_ISLANDS)) $(SPARE_INVENTORY) > $(SPARE_CASE_DIR)/inventory.csv
	@echo "spare-coverage-case: $$(( $$(wc -l < $(SPARE_INVENTORY)) - $$(wc -l < $(SPARE_CASE_DIR)/inventory.csv) )) spares of $$(wc -l < $(SPARE_CASE_ISLANDS)) islands left out"
	@scripts/expect_failure.sh spare-coverage-case $(SPARE_CASE_DIR)/check.log 2 \
	  "coverage: fabric: FAIL: .* to island fabric_(arbiter|front|registers)_0" "inventory: layout: FAIL: .* is not in the inventory" -- \
	  python3 scripts/spare_coverage.py --lef $(CHECK_LEFS) --def $(SPARE_DEF) --inventory $(SPARE_CASE_DIR)/inventory.csv

# Show that the rule tells used spares from unused ones by their connections alone, and
# that it fails the case once a held input is moved to the logic
SPARE_RULE_CONNECTIONS := tests/cases/spare_rule_connections.txt
SPARE_RULE_STATES := tests/cases/spare_rule_states.csv
SPARE_RULE_MOVE := tests/cases/spare_rule_input_moved.txt
SPARE_RULE_CASE_DIR ?= build/spare_rule_case

spare-rule-case:
	@mkdir -p $(SPARE_RULE_CASE_DIR)
	@echo "spare-rule-case: every spare of $(SPARE_RULE_CONNECTIONS) must take the state that $(SPARE_RULE_STATES) gives"
	@python3 scripts/spare_rule.py --connections $(SPARE_RULE_CONNECTIONS) --expect $(SPARE_RULE_STATES) \
	  --inventory $(SPARE_RULE_CASE_DIR)/inventory.csv > $(SPARE_RULE_CASE_DIR)/states.log; status=$$?; \
	sed "s/^/  case | /" $(SPARE_RULE_CASE_DIR)/states.log; \
	if [ $$status -ne 0 ]; then echo "spare-rule-case: the rule differs from the expected states"; exit 1; fi
	@read -r instance pin net < $(SPARE_RULE_MOVE); \
	echo "spare-rule-case: $$instance/$$pin moved to $$net must make $$instance used"; \
	sed -e "/^net /s/ $$instance $$pin\( \|$$\)/\1/" -e "/^net $$net /s/$$/ $$instance $$pin/" \
	  $(SPARE_RULE_CONNECTIONS) > $(SPARE_RULE_CASE_DIR)/moved.txt; \
	if ! grep -q "^net $$net .* $$instance $$pin$$" $(SPARE_RULE_CASE_DIR)/moved.txt \
	  || [ "$$(grep -c " $$instance $$pin\( \|$$\)" $(SPARE_RULE_CASE_DIR)/moved.txt)" -ne 1 ]; then \
	  echo "spare-rule-case: $$instance/$$pin could not be moved to $$net in $(SPARE_RULE_CONNECTIONS)"; exit 1; fi; \
	scripts/expect_failure.sh spare-rule-case $(SPARE_RULE_CASE_DIR)/moved.log 1 \
	  "rule: $$instance: FAIL: used, expected unused" -- \
	  python3 scripts/spare_rule.py --connections $(SPARE_RULE_CASE_DIR)/moved.txt --expect $(SPARE_RULE_STATES)
