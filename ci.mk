# continuous integration: model and own-check tests and the case folders against the model, then the
# configuration: the sign-off command's lock, design, bench, coverage and mutants checks, the idle
# clocking check with its mutants, the port comparison with release 1.2 and its mutant, the directed
# runs and their mutants, the latency check on an RTL with one register more, and the flow through
# placement with its proof, early sign-off and floorplan check
.PHONY: ci ci-parts ci-python ci-config ci-pilotfish_180 test-python cases-check signoff-ci

test-python:
	$(PYTHON) -m pytest -q model tests

# the 12-lane derivative's locked cases stay checked against the model
cases-check:
	$(PYTHON) model/cases.py --check
	$(PYTHON) model/cases.py --lanes 12 --out tests/cases/l12 --check
	$(PYTHON) model/cases.py --lanes 12 --differences > /dev/null

SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS) --out $(BUILD)/signoff_ci

CI_CONFIG_TARGETS := signoff-ci idle-clock idle-clock-mutants port-compare port-compare-mutant directed directed-mutants \
    latency-mutant ci-flow
ci-config: $(CI_CONFIG_TARGETS)

# the configuration in a make of its own, three of its targets at a time, the tests of the model and
# the case folders beside it; the log is printed whole when it ends
CI_JOBS ?= 3
ci-pilotfish_180: ci-%:
	@mkdir -p $(BUILD_$*)
	$(MAKE) --no-print-directory -j$(CI_JOBS) -O CONFIG=$* ci-config > $(BUILD_$*)/ci.log 2>&1; status=$$?; \
	cat $(BUILD_$*)/ci.log; echo "ci of $*: exit $$status"; exit $$status

ci-python: test-python cases-check

ci-parts: ci-python ci-pilotfish_180

ci:
	start=$$(date +%s); $(MAKE) --no-print-directory -k -j4 -O ci-parts; status=$$?; \
	echo "ci took $$(( $$(date +%s) - start )) s"; exit $$status
