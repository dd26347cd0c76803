# Release 1.2: a metal-only fix on the routed and filled release-1.1 database. The patches of eco/respin
# go on a copy of the release-1.1 sources, and the fix takes its gates from the spare cells. The sources,
# patches and scripts of releases 1.0 and 1.1 are not changed by any of it.
RESPIN_DIR := $(BUILD)/respin
RESPIN_SRC := $(RESPIN_DIR)/src
RESPIN_PATCHES := $(sort $(wildcard eco/respin/*.patch))

.PHONY: respin-src respin-synth respin-plan respin respin-gds respin-timing respin-xor respin-bench-1.1

# patched copy of the release-1.1 copy
$(RESPIN_SRC)/ready: $(ECO_SRC)/ready $(call hashes,$(RESPIN_PATCHES) scripts/eco_design.py eco/respin/respin.mk)
	rm -rf $(RESPIN_SRC)
	mkdir -p $(RESPIN_SRC)/tests
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/design.json $(RESPIN_SRC)/
	cp -r $(ECO_SRC)/tests/cases $(RESPIN_SRC)/tests/
	for patch in $(RESPIN_PATCHES); do patch -s -p1 -d $(RESPIN_SRC) < $$patch || exit 1; done
	sed -i -e 's|^$(ECO_SRC)/|$(RESPIN_SRC)/|' $(RESPIN_SRC)/rtl/files.f
	$(PYTHON) scripts/eco_design.py $(RESPIN_SRC)/design.json $(RESPIN_SRC) $(RESPIN_DIR)/design.json
	$(PYTHON) $(RESPIN_SRC)/model/cases.py --check
	@touch $@
respin-src: $(RESPIN_SRC)/ready

$(RESPIN_DIR)/synth/pilotfish.v: $(RESPIN_SRC)/ready $(call hashes,$(SYNTH_SCRIPTS) tools/tools.mk flow/settings.tcl $(CONSTRAINTS))
	@mkdir -p $(RESPIN_DIR)/synth
	$(call synthesize,$(RESPIN_SRC)/rtl/files.f,$(RESPIN_DIR)/synth) > $(RESPIN_DIR)/synth/synth.log 2>&1 || { tail -20 $(RESPIN_DIR)/synth/synth.log; exit 1; }
respin-synth: $(RESPIN_DIR)/synth/pilotfish.v

# the fix: where a spare gate makes the routed release-1.1 netlist match the patched synthesis
$(RESPIN_DIR)/plan.tcl: $(call hashes,scripts/respin_points.py scripts/eco_cones.py scripts/netlist.py scripts/spare_map.py \
    eco/respin/fix.txt $(RESPIN_DIR)/synth/pilotfish.v $(ECO_DIR)/final.v $(ECO_DIR)/final.def)
	$(PYTHON) scripts/respin_points.py $(ECO_DIR)/final.v $(RESPIN_DIR)/synth/pilotfish.v $(addprefix --lib ,$(ECO_LIBS)) \
	    --fix eco/respin/fix.txt --def $(ECO_DIR)/final.def --plan $@ --out $(RESPIN_DIR)/points.txt > /dev/null \
	    || { tail -5 $(RESPIN_DIR)/points.txt; rm -f $@; exit 1; }
	@grep '^fix:\|^plan:' $(RESPIN_DIR)/points.txt
respin-plan: $(RESPIN_DIR)/plan.tcl

# layout stages on the routed and filled release-1.1 database
RESPIN_ENV = FLOW_BUILD=$(RESPIN_DIR) RESPIN_PLAN=$(RESPIN_DIR)/plan.tcl RESPIN_CHANGES=$(RESPIN_DIR)/changes.txt
$(RESPIN_DIR)/r1_route.odb: $(call hashes,flow/respin_route.tcl flow/respin_settings.tcl flow/eco_open.tcl flow/reports.tcl \
    $(FLOW_COMMON) $(CONSTRAINTS) $(RESPIN_DIR)/plan.tcl $(ECO_DIR)/11_final.odb)
	@mkdir -p $(RESPIN_DIR)
	$(RESPIN_ENV) RESPIN_IN=$(ECO_DIR)/11_final.odb $(call layout,flow/respin_route.tcl) > $(RESPIN_DIR)/r1_route.log 2>&1 \
	    || { tail -20 $(RESPIN_DIR)/r1_route.log; exit 1; }
	@grep '^respin:' $(RESPIN_DIR)/r1_route.log
$(RESPIN_DIR)/changes.txt: $(RESPIN_DIR)/r1_route.odb ;

$(RESPIN_DIR)/11_final.odb: $(call hashes,flow/respin_final.tcl flow/respin_fill.tcl flow/respin_fill.json flow/respin_settings.tcl \
    flow/reports.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(RESPIN_DIR)/r1_route.odb)
	$(RESPIN_ENV) $(call layout,flow/respin_final.tcl) > $(RESPIN_DIR)/11_final.log 2>&1 || { tail -20 $(RESPIN_DIR)/11_final.log; exit 1; }
	@grep '^fill' $(RESPIN_DIR)/11_final.log
$(RESPIN_DIR)/final.def $(RESPIN_DIR)/final.v $(RESPIN_DIR)/final_slow.spef $(RESPIN_DIR)/final_nominal.spef $(RESPIN_DIR)/final_fast.spef: $(RESPIN_DIR)/11_final.odb ;

# the scan chains are those of release 1.1
$(RESPIN_DIR)/chains.txt: $(ECO_DIR)/chains.txt
	@mkdir -p $(RESPIN_DIR)
	cp $< $@
respin: $(RESPIN_DIR)/11_final.odb $(RESPIN_DIR)/chains.txt

$(RESPIN_DIR)/final.gds: $(call hashes,flow/eco_gds.py flow/gds.py flow/eco_fill.json flow/settings.tcl $(RESPIN_DIR)/final.def)
	$(PYTHON) flow/eco_gds.py $(RESPIN_DIR)/final.def $@ > $(RESPIN_DIR)/gds.log 2>&1 || { tail -5 $(RESPIN_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(RESPIN_DIR)/gds.log
respin-gds: $(RESPIN_DIR)/final.gds

# feed points of the static IR check: the grid is release 1.0's
signoff/pilotfish_respin.power.toml: scripts/power_sources.py $(RESPIN_DIR)/final.def
	$(PYTHON) scripts/power_sources.py $(RESPIN_DIR)/final.def $(CHIP_STRAP_PITCH) $@

# setup and hold on the flow's own extraction, which counts the metal fill, at every corner and mode
# and through the pins that the fix drives
RESPIN_TIMING := $(RESPIN_DIR)/timing
RESPIN_THROUGH := eco_g8/A
$(RESPIN_TIMING)/%.log: scripts/extracted_timing.tcl $(RESPIN_DIR)/final.def $(RESPIN_DIR)/final_nominal.spef
	@mkdir -p $(RESPIN_TIMING)
	TIMING_DIR=$(RESPIN_DIR) TIMING_THROUGH="$(RESPIN_THROUGH)" TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(call layout,scripts/extracted_timing.tcl) > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	@mv $@.new $@
respin-timing: $(foreach mode,func shift,$(foreach corner,slow typical fast,$(RESPIN_TIMING)/$(mode)_$(corner).log))
	@cat $^ | grep '^TIMING\|^THROUGH'
	@[ $$(cat $^ | grep -c '^TIMING') = 12 ] || { echo "respin timing: not every mode and corner reported"; exit 1; }
	@! cat $^ | grep '^TIMING' | awk '$$5 < 0 { bad = 1 } END { exit !bad }' || { echo "respin timing: a negative slack"; exit 1; }

# masks that the respin changed: a per-layer XOR of the release-1.1 and release-1.2 GDS
$(RESPIN_DIR)/xor.txt: scripts/gds_xor.py $(ECO_DIR)/final.gds $(RESPIN_DIR)/final.gds
	$$PYTHON_EXE scripts/gds_xor.py $(ECO_DIR)/final.gds $(RESPIN_DIR)/final.gds \
	    --names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --out $@.new > /dev/null || { rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep 'yes\|^XOR' $@
respin-xor: $(RESPIN_DIR)/xor.txt

# The bench of release 1.2 on the release-1.1 RTL: each coalescing run must end in BENCH FAIL at exactly
# the checks of the new cases, and pass on the patched RTL.
RESPIN_BENCH := $(RESPIN_DIR)/bench_1.1
RESPIN_BENCH_RUNS := coalesce_count coalesce_timeout coalesce_meet
RESPIN_BENCH_FILES = $(RESPIN_SRC)/tb/pilotfish_tb.sv $(SRAM_MODELS) $(CELL_MODELS)
RESPIN_BENCH_ARGS = +period_ns=7.142 +cases=$(RESPIN_SRC)/tests/cases/

# program words of the checks that release 1.1 fails, as the case files of release 1.2 number them
RESPIN_FAILS_coalesce_count := 95 96 97 140 141
RESPIN_FAILS_coalesce_timeout := 151 152
RESPIN_FAILS_coalesce_meet := 93 94 95

$(RESPIN_BENCH)/result.txt: $(RESPIN_SRC)/ready $(ECO_SRC)/ready
	@rm -rf $(RESPIN_BENCH)
	@mkdir -p $(RESPIN_BENCH)
	@status=0; \
	for run in $(RESPIN_BENCH_RUNS); do \
	    old=$(RESPIN_BENCH)/$${run}_1.1.log; \
	    new=$(RESPIN_BENCH)/$${run}_1.2.log; \
	    timeout 600 $(call simulate_rtl,pilotfish_tb,-f $(ECO_SRC)/rtl/files.f $(RESPIN_BENCH_FILES),+test=$$run $(RESPIN_BENCH_ARGS)) > $$old 2>&1; \
	    timeout 600 $(call simulate_rtl,pilotfish_tb,-f $(RESPIN_SRC)/rtl/files.f $(RESPIN_BENCH_FILES),+test=$$run $(RESPIN_BENCH_ARGS)) > $$new 2>&1; \
	    case $$run in \
	        coalesce_count) wanted="$(RESPIN_FAILS_coalesce_count)";; \
	        coalesce_timeout) wanted="$(RESPIN_FAILS_coalesce_timeout)";; \
	        coalesce_meet) wanted="$(RESPIN_FAILS_coalesce_meet)";; \
	    esac; \
	    errors=$$(grep -c "^ERROR $$run cycle" $$old); \
	    words=$$(sed -n "s/^ERROR $$run cycle [0-9]* word \([0-9]*\): .*/\1/p" $$old | sort -nu | tr '\n' ' ' | sed 's/ $$//'); \
	    if ! grep -q '^BENCH PASS' $$new; then \
	        echo "$$run: release 1.2 RTL: no BENCH PASS in $$new" >> $@.new; status=1; \
	    elif ! grep -q '^BENCH FAIL' $$old; then \
	        echo "$$run: release 1.1 RTL: no BENCH FAIL in $$old" >> $@.new; status=1; \
	    elif [ "$$words" != "$$wanted" ] || [ $$errors != $$(sed -n "/^ERROR $$run cycle [0-9]* word /p" $$old | wc -l) ]; then \
	        echo "$$run: release 1.1 RTL fails at words $$words, expected $$wanted" >> $@.new; status=1; \
	    else \
	        echo "$$run: release 1.1 RTL fails at words $$words ($$errors checks), release 1.2 RTL passes" >> $@.new; \
	    fi; \
	done; \
	cat $@.new; \
	[ $$status = 0 ] && mv $@.new $@
respin-bench-1.1: $(RESPIN_BENCH)/result.txt
