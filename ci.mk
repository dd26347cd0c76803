# continuous integration: model and own-check tests, case files, the sign-off bench and mutants,
# the idle clocking check with its mutants, and the flow through placement with its proof, early sign-off and floorplan check
.PHONY: ci test-python cases-check signoff-ci test-eco-model signoff-eco-ci test-respin-model signoff-respin-ci

test-python:
	$(PYTHON) -m pytest -q model tests

cases-check:
	$(PYTHON) model/cases.py --check

signoff-ci:
	signoff run signoff/pilotfish.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

# release 1.1: the patched model's tests and case files, and its bench with coverage and mutants
test-eco-model: $(ECO_SRC)/ready
	$(PYTHON) -m pytest -q $(ECO_SRC)/model

signoff-eco-ci: $(ECO_SRC)/ready
	signoff run signoff/pilotfish_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_eco_ci

# release 1.2: the same on the copy with the respin's patches, and its new cases against the release-1.1 RTL
test-respin-model: $(RESPIN_SRC)/ready
	$(PYTHON) -m pytest -q $(RESPIN_SRC)/model

signoff-respin-ci: $(RESPIN_SRC)/ready
	signoff run signoff/pilotfish_respin.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_respin_ci

ci: test-python cases-check signoff-ci test-eco-model signoff-eco-ci test-respin-model signoff-respin-ci respin-bench-1.1 \
    idle-clock idle-clock-mutants ci-flow
