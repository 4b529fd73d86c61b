PYTHON ?= python3

.PHONY: test long model-checks unit mutants

# CI set: the model's own checks, then every unit scenario
test: model-checks unit

model-checks:
	$(PYTHON) model_checks/run_model_checks.py

unit:
	$(PYTHON) run_tests.py

long:
	$(PYTHON) run_tests.py --long

mutants:
	$(PYTHON) run_tests.py --mutants
