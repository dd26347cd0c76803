# continuous integration: model and own-check tests and the three case folders against the model,
# then each configuration side by side: the sign-off command's lock, design, bench and coverage
# checks (mutants too for the 16-lane grade and the 512-word derivative), the idle clocking check
# with its mutants, the port comparison with release 1.2 and its mutant, the directed first-sample
# runs and their mutants, the latency check on an RTL with one register more, and the flow through
# placement with its proof, early sign-off and floorplan check; for the 12-lane derivative the grid's
# rule for via stacks, for the 512-word derivative the mutants of its report buffer's rules and the
# report stream's timing with its mutant
.PHONY: ci ci-parts ci-python ci-config ci-pilotfish_160 ci-pilotfish_l12 ci-pilotfish_rb512 test-python cases-check signoff-ci

test-python:
	$(PYTHON) -m pytest -q model tests

cases-check:
	$(PYTHON) model/cases.py --check
	$(PYTHON) model/cases.py --lanes 12 --out tests/cases/l12 --check
	$(PYTHON) model/cases.py --lanes 12 --differences > /dev/null
	$(PYTHON) model/cases.py --depth 512 --out tests/cases/rb512 --check
	$(PYTHON) model/cases.py --depth 512 --differences > /dev/null

SIGNOFF_CI_CHECKS_pilotfish_160 := lock,design,bench,coverage,mutants
SIGNOFF_CI_CHECKS_pilotfish_l12 := lock,design,bench,coverage
SIGNOFF_CI_CHECKS_pilotfish_rb512 := lock,design,bench,coverage,mutants
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_CI_CHECKS_$(CONFIG)) --out $(BUILD)/signoff_ci

CI_CONFIG_TARGETS := signoff-ci idle-clock idle-clock-mutants port-compare port-compare-mutant directed directed-mutants \
    latency-mutant ci-flow
# the derivative's grid leaves via stacks out, and its rule must refuse a bound below its rails' reach
CI_CONFIG_TARGETS_pilotfish_l12 := stack-rule-check
# the 512-word derivative's read-spacing and room mutants must fail its runs, and its report stream
# must keep the specified cycles, which a copy with the first report late must miss
CI_CONFIG_TARGETS_pilotfish_rb512 := report-buffer-mutants stream-timing stream-timing-mutant
ci-config: $(CI_CONFIG_TARGETS_$(CONFIG)) $(CI_CONFIG_TARGETS)

# each configuration in a make of its own, three of its targets at a time, the tests of the model
# and the case folders beside them; each log is printed whole when it ends
CI_JOBS ?= 3
ci-pilotfish_160 ci-pilotfish_l12 ci-pilotfish_rb512: ci-%:
	@mkdir -p $(BUILD_$*)
	$(MAKE) --no-print-directory -j$(CI_JOBS) -O CONFIG=$* ci-config > $(BUILD_$*)/ci.log 2>&1; status=$$?; \
	cat $(BUILD_$*)/ci.log; echo "ci of $*: exit $$status"; exit $$status

ci-python: test-python cases-check

ci-parts: ci-python ci-pilotfish_160 ci-pilotfish_l12 ci-pilotfish_rb512

ci:
	start=$$(date +%s); $(MAKE) --no-print-directory -k -j4 -O ci-parts; status=$$?; \
	echo "ci took $$(( $$(date +%s) - start )) s"; exit $$status
