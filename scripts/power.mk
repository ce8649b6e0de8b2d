# Power split

POWER_RUN ?= $(SIGNOFF_OUT)
POWER_JOBS ?= 4
POWER_STEADY_CONFIG := signoff/$(DESIGN_NAME)_steady.toml
POWER_STEADY_OUT ?= build/signoff/steady

.PHONY: power-split power-steady

# Print the split of a sign-off run's power as tables
power-split:
	@python3 scripts/power_split.py $(SIGNOFF_OUT) --run "$(POWER_RUN)"

# Run the power check over the workload's steady window, and split it
power-steady:
	@echo "power-steady: power of the current build over the steady window, into $(POWER_STEADY_OUT)"
	signoff run $(POWER_STEADY_CONFIG) --only power -j $(POWER_JOBS) --out $(POWER_STEADY_OUT)
	python3 scripts/power_split.py $(POWER_STEADY_OUT) --run "$(POWER_STEADY_OUT)"
