# Release 1.1: the patch of eco/patches on a copy of the sources, its synthesis, and the ECO stages on
# the routed release-1.0 database. The release-1.0 sources and scripts are not changed by any of it.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/patches/*.patch))
ECO_SOURCES := $(RTL_LIST) $(RTL_FILES) tb/pilotfish_tb.sv design.json $(wildcard model/*.py) $(wildcard tests/cases/*.hex)

.PHONY: eco-src eco-synth eco-plan eco eco-route eco-gds

# patched copy, with a file list and a design description that name the copy's files
$(ECO_SRC)/ready: $(call hashes,$(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py eco/eco.mk)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -e 's|^\([^#/]\)|$(ECO_SRC)/\1|' $(ECO_SRC)/rtl/files.f > $(ECO_SRC)/rtl/files.f.new
	mv $(ECO_SRC)/rtl/files.f.new $(ECO_SRC)/rtl/files.f
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO_DIR)/design.json
	$(PYTHON) $(ECO_SRC)/model/cases.py --check
	@touch $@
eco-src: $(ECO_SRC)/ready

ECO_RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(ECO_SRC)/rtl/files.f 2>/dev/null)

$(ECO_DIR)/synth/pilotfish.v: $(ECO_SRC)/ready $(call hashes,$(SYNTH_SCRIPTS) tools/tools.mk flow/settings.tcl $(CONSTRAINTS))
	@mkdir -p $(ECO_DIR)/synth
	$(call synthesize,$(ECO_SRC)/rtl/files.f,$(ECO_DIR)/synth) > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
eco-synth: $(ECO_DIR)/synth/pilotfish.v

# the cones to take into the routed database
ECO_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach size,$(SRAM_SIZES),$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)
$(ECO_DIR)/plan.tcl: $(call hashes,scripts/eco_cones.py scripts/netlist.py eco/changes.txt $(SYNTH_DIR)/pilotfish.v $(ECO_DIR)/synth/pilotfish.v $(FLOW_DIR)/final.v)
	$(PYTHON) scripts/eco_cones.py $(SYNTH_DIR)/pilotfish.v $(ECO_DIR)/synth/pilotfish.v $(FLOW_DIR)/final.v $@ \
	    $(addprefix --lib ,$(ECO_LIBS)) --changed eco/changes.txt > $(ECO_DIR)/plan.log || { cat $(ECO_DIR)/plan.log; rm -f $@; exit 1; }
	@head -1 $(ECO_DIR)/plan.log
eco-plan: $(ECO_DIR)/plan.tcl

# layout stages on the routed release-1.0 database, each from the checkpoint of the one before
ECO_ENV = FLOW_BUILD=$(ECO_DIR) ECO_PLAN=$(ECO_DIR)/plan.tcl ECO_CHAINS_IN=$(FLOW_DIR)/chains.txt \
    ECO_CHAINS_OUT=$(ECO_DIR)/chains.txt ECO_CHANGES="$(ECO_DIR)/logic_changes.txt $(ECO_DIR)/spare_changes.txt" \
    ECO_KEPT_NETS=$(ECO_DIR)/kept_nets.txt
$(ECO_DIR)/e1_logic.odb: $(call hashes,flow/eco_logic.tcl $(FLOW_COMMON) flow/eco_settings.tcl flow/eco_keep.tcl $(CONSTRAINTS) $(ECO_DIR)/plan.tcl $(FLOW_DIR)/11_final.odb $(FLOW_DIR)/chains.txt)
	@mkdir -p $(ECO_DIR)
	$(ECO_ENV) ECO_LOGIC_CHANGES=$(ECO_DIR)/logic_changes.txt ECO_IN=$(FLOW_DIR)/11_final.odb ECO_OUT=$@ $(call layout,flow/eco_logic.tcl) > $(ECO_DIR)/e1_logic.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/e1_logic.log; exit 1; }
$(ECO_DIR)/logic_changes.txt $(ECO_DIR)/chains.txt $(ECO_DIR)/kept_nets.txt: $(ECO_DIR)/e1_logic.odb ;

$(ECO_DIR)/e2_spares.odb: $(call hashes,flow/eco_spares.tcl flow/eco_open.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(ECO_DIR)/e1_logic.odb)
	$(ECO_ENV) ECO_IN=$(ECO_DIR)/e1_logic.odb ECO_OUT=$@ ECO_SPARE_CHANGES=$(ECO_DIR)/spare_changes.txt \
	    $(call layout,flow/eco_spares.tcl) > $(ECO_DIR)/e2_spares.log 2>&1 || { tail -20 $(ECO_DIR)/e2_spares.log; exit 1; }
	@grep '^SPARES' $(ECO_DIR)/e2_spares.log | grep -v 'SPARES cluster ' | grep -v 'SPARES master'
$(ECO_DIR)/spare_changes.txt: $(ECO_DIR)/e2_spares.odb ;

$(ECO_DIR)/e3_route.odb: $(call hashes,flow/eco_route.tcl flow/reports.tcl $(FLOW_COMMON) flow/eco_settings.tcl flow/eco_keep.tcl $(CONSTRAINTS) $(ECO_DIR)/e2_spares.odb)
	$(ECO_ENV) ECO_IN=$(ECO_DIR)/e2_spares.odb $(call layout,flow/eco_route.tcl) > $(ECO_DIR)/e3_route.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/e3_route.log; exit 1; }

$(ECO_DIR)/10_route.odb: $(call hashes,flow/eco_timing.tcl flow/reports.tcl $(FLOW_COMMON) flow/eco_settings.tcl flow/eco_keep.tcl $(CONSTRAINTS) $(ECO_DIR)/e3_route.odb)
	$(ECO_ENV) $(call layout,flow/eco_timing.tcl) > $(ECO_DIR)/e4_timing.log 2>&1 || { tail -20 $(ECO_DIR)/e4_timing.log; exit 1; }

$(ECO_DIR)/11_final.odb: $(call hashes,flow/eco_final.tcl flow/eco_fill.tcl flow/eco_fill.json flow/reports.tcl $(FLOW_COMMON) flow/eco_settings.tcl flow/eco_keep.tcl $(CONSTRAINTS) $(ECO_DIR)/10_route.odb)
	$(ECO_ENV) $(call layout,flow/eco_final.tcl) > $(ECO_DIR)/11_final.log 2>&1 || { tail -20 $(ECO_DIR)/11_final.log; exit 1; }
$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final_slow.spef $(ECO_DIR)/final_nominal.spef $(ECO_DIR)/final_fast.spef: $(ECO_DIR)/11_final.odb ;
eco: $(ECO_DIR)/11_final.odb

$(ECO_DIR)/final.gds: $(call hashes,flow/eco_gds.py flow/gds.py flow/eco_fill.json flow/settings.tcl $(ECO_DIR)/final.def)
	$(PYTHON) flow/eco_gds.py $(ECO_DIR)/final.def $@ > $(ECO_DIR)/gds.log 2>&1 || { tail -5 $(ECO_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_DIR)/gds.log
eco-gds: $(ECO_DIR)/final.gds

# sign-off inputs generated from the ECO: the frozen comparison's start and exceptions, and the feed
# points of the static IR check (the grid is release 1.0's)
ECO_CHANGE_LISTS = $(ECO_DIR)/logic_changes.txt $(ECO_DIR)/spare_changes.txt
signoff/pilotfish_eco.frozen.toml: scripts/eco_frozen.py $(ECO_CHANGE_LISTS)
	$(PYTHON) scripts/eco_frozen.py $(FLOW_DIR)/final.def $@ $(addprefix --changes ,$(ECO_CHANGE_LISTS))
signoff/pilotfish_eco.power.toml: scripts/power_sources.py $(ECO_DIR)/final.def
	$(PYTHON) scripts/power_sources.py $(ECO_DIR)/final.def $(CHIP_STRAP_PITCH) $@

# Trial: the changed nets routed in a scratch session that holds every clock wire (a clock net with a
# wire over a pin of a new cell is released), against the flow's route in the same session, which may
# move any wire. The figures of what moved stand in the run record of the ECO.
HOLD_TRIAL := $(BUILD)/eco_hold_trial
ECO_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
.PHONY: eco-hold-trial
eco-hold-trial: $(ECO_DIR)/e1_logic.odb $(ECO_DIR)/final.def scripts/eco_hold.py scripts/eco_moved.py flow/eco_scratch.tcl flow/eco_join.tcl
	rm -rf $(HOLD_TRIAL)
	mkdir -p $(HOLD_TRIAL)
	$(ECO_ENV) FLOW_BUILD=$(HOLD_TRIAL) ECO_IN=$(ECO_DIR)/e1_logic.odb ECO_HOLD_DEF=$(HOLD_TRIAL)/held.def \
	    $(call layout,flow/eco_route.tcl) > $(HOLD_TRIAL)/route.log 2>&1 || { tail -20 $(HOLD_TRIAL)/route.log; exit 1; }
	$(PYTHON) scripts/eco_hold.py special $(HOLD_TRIAL)/held.def $(HOLD_TRIAL)/scratch.def --tech-lef $(ECO_LEF)/sg13g2_tech.lef \
	    --clocks-only --start-def $(FLOW_DIR)/final.def --cell-lef $(ECO_LEF)/sg13g2_stdcell.lef --halo 0 --released $(HOLD_TRIAL)/released.txt
	FLOW_BUILD=$(HOLD_TRIAL) ECO_SCRATCH_IN=$(HOLD_TRIAL)/scratch.def ECO_SCRATCH_OUT=$(HOLD_TRIAL)/routed.def \
	    ECO_SCRATCH_DRC=$(HOLD_TRIAL)/scratch_drc.rpt $(call layout,flow/eco_scratch.tcl) > $(HOLD_TRIAL)/scratch.log 2>&1 \
	    || { tail -20 $(HOLD_TRIAL)/scratch.log; exit 1; }
	$(PYTHON) scripts/eco_hold.py splice $(HOLD_TRIAL)/held.def $(HOLD_TRIAL)/routed.def $(HOLD_TRIAL)/joined.def
	ECO_JOIN_DEF=$(HOLD_TRIAL)/joined.def ECO_OUT=$(HOLD_TRIAL)/joined.odb $(call layout,flow/eco_join.tcl) > $(HOLD_TRIAL)/join.log 2>&1 \
	    || { tail -20 $(HOLD_TRIAL)/join.log; exit 1; }
	@echo "held clock wires:"
	$(PYTHON) scripts/eco_moved.py $(FLOW_DIR)/final.def $(HOLD_TRIAL)/joined.def --changes $(ECO_DIR)/logic_changes.txt | head -2
	@echo "the flow's route:"
	$(PYTHON) scripts/eco_moved.py $(FLOW_DIR)/final.def $(ECO_DIR)/final.def --changes $(ECO_DIR)/logic_changes.txt | head -2

# The same final stage without metal fill, for the difference that the fill makes to timing.
NOFILL_DIR := $(BUILD)/eco_nofill
.PHONY: eco-nofill
eco-nofill: $(ECO_DIR)/10_route.odb
	rm -rf $(NOFILL_DIR)
	mkdir -p $(NOFILL_DIR)
	cp $(ECO_DIR)/10_route.odb $(NOFILL_DIR)/
	ECO_NO_FILL=1 FLOW_BUILD=$(NOFILL_DIR) $(call layout,flow/eco_final.tcl) > $(NOFILL_DIR)/11_final.log 2>&1 \
	    || { tail -20 $(NOFILL_DIR)/11_final.log; exit 1; }
	$(PYTHON) flow/eco_gds.py $(NOFILL_DIR)/final.def $(NOFILL_DIR)/final.gds > $(NOFILL_DIR)/gds.log 2>&1 || { tail -5 $(NOFILL_DIR)/gds.log; exit 1; }
	signoff run signoff/pilotfish_eco.toml -D layout=$(NOFILL_DIR) --only slack --out $(BUILD)/signoff_nofill > $(NOFILL_DIR)/signoff.log 2>&1; \
	    tail -n 5 $(NOFILL_DIR)/signoff.log
