# monazite-dem block build. Every result rebuilds from the committed files.

.DEFAULT_GOAL := help

include tools/tools.mk
-include flow/flow.mk

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/monazite_dem.toml

.PHONY: help
help:
	@echo "make test       checks run on every landing (lock, design, bench, flow to placement, equivalence, early sign-off, floorplan)"
	@echo "make cases      regenerate tests/cases from the model"
	@echo "make signoff    rebuild to GDS and run the full sign-off and the own checks"

# MODEL AND CASES
.PHONY: cases check-cases model-test
cases:
	$(PYTHON) -m model.tables
	$(PYTHON) -m model.gen_cases

check-cases:
	$(PYTHON) -m model.tables --check
	$(PYTHON) -m model.gen_cases --check

model-test:
	$(PYTHON) -m model.test_model

# FUNCTION
.PHONY: bench
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

# LANDING CHECKS
.PHONY: test
test: check-cases model-test bench
