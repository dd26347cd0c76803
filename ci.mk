# continuous integration: model and own-check tests, case files, the sign-off bench and mutants,
# the idle clocking check with its mutants, the port comparison with release 1.2 and its mutant, the directed
# first-sample runs and their mutants, the latency check on an RTL with one register more, and the flow
# through placement with its proof, early sign-off and floorplan check
.PHONY: ci test-python cases-check signoff-ci

test-python:
	$(PYTHON) -m pytest -q model tests

cases-check:
	$(PYTHON) model/cases.py --check

signoff-ci:
	signoff run signoff/pilotfish_160.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

ci: test-python cases-check signoff-ci idle-clock idle-clock-mutants port-compare port-compare-mutant directed directed-mutants \
    latency-mutant ci-flow
