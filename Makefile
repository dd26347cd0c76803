# Layout runs repeat exactly only at a fixed thread count.
override THREADS := 8
PYTHON ?= python3

# The configuration, with its design file, signoff configuration, flow settings and build folder:
# pilotfish_180, the 16-lane grade at 180 MHz, in build/. Release 4.0's grades are rebuilt from their
# release commit (make release-4.0).
CONFIGS := pilotfish_180
CONFIG ?= pilotfish_180
ifeq ($(filter $(CONFIG),$(CONFIGS)),)
$(error CONFIG is one of $(CONFIGS))
endif
DESIGN_JSON_pilotfish_180 := design.json
BUILD_pilotfish_180 := build
DESIGN_JSON := $(DESIGN_JSON_$(CONFIG))
BUILD := $(BUILD_$(CONFIG))
SIGNOFF_CONFIG ?= signoff/$(CONFIG).toml
POWER_SETTINGS := signoff/$(CONFIG).power.toml
export FLOW_CONFIG := flow/configs/$(CONFIG).tcl
# the RTL's macros and the bench's case folder, as the design file gives them
RTL_DEFINES := $(shell $(PYTHON) scripts/design_file.py defines $(DESIGN_JSON))
CASES := $(shell $(PYTHON) scripts/design_file.py cases $(DESIGN_JSON))
LANES := $(shell $(PYTHON) scripts/design_file.py lanes $(DESIGN_JSON))
CORE_PERIOD := $(shell $(PYTHON) scripts/design_file.py period $(DESIGN_JSON))

SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
HASH_DIR := $(BUILD)/hash
RTL_LIST ?= rtl/files.f

include tools/tools.mk

export FLOW_BUILD := $(FLOW_DIR)
export SYNTH_BUILD := $(SYNTH_DIR)
export FLOW_THREADS := $(THREADS)
export QT_QPA_PLATFORM := offscreen
export XDG_RUNTIME_DIR ?= /tmp/runtime-$(shell id -u)

.PHONY: synth floorplan place cts groute route signoff handoff handoff-readback check-flow check-floorplan equivalence early ci-flow pictures pictures-routed pictures-spares test-flow clean-flow FORCE

# A stage reruns when the content of an input changes: each input has a hash file that is only
# rewritten when the hash differs, and stages depend on the hash files.
$(HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@
hashes = $(addprefix $(HASH_DIR)/,$(addsuffix .sha,$(1)))

RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) 2>/dev/null | \
    while read -r file; do [ -n "$$file" ] && { [ -e "$$file" ] && echo "$$file" || echo "$(dir $(RTL_LIST))$$file"; }; done)
CONSTRAINTS := constraints/clocks.sdc constraints/drivers.sdc constraints/ports.sdc constraints/flow.sdc \
    constraints/planned_latency.sdc constraints/planned_tree.tcl
FLOW_COMMON := flow/settings.tcl $(FLOW_CONFIG) flow/open.tcl $(LAYOUT_HOOKS)

# synthesis
$(SYNTH_DIR)/pilotfish.v: $(call hashes,$(SYNTH_SCRIPTS) tools/tools.mk flow/settings.tcl $(FLOW_CONFIG) $(CONSTRAINTS) $(RTL_LIST) $(RTL_FILES) $(DESIGN_JSON))
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(RTL_LIST),$(SYNTH_DIR)) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
synth: $(SYNTH_DIR)/pilotfish.v

# layout stages, each from the checkpoint of the one before
define stage
$(FLOW_DIR)/$(1).odb: $(call hashes,flow/$(2).tcl $(FLOW_COMMON) $(CONSTRAINTS) $(3))
	@mkdir -p $(FLOW_DIR)
	$$(call layout,flow/$(2).tcl) > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
endef
$(eval $(call stage,1_floorplan,floorplan,$(SYNTH_DIR)/pilotfish.v))
$(eval $(call stage,2_macros,macros,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,3_pins,pins,$(FLOW_DIR)/2_macros.odb flow/pins_release_1.2.txt))
$(eval $(call stage,4_scan_swap,scan_swap,$(FLOW_DIR)/3_pins.odb))
$(eval $(call stage,5_grid,grid,$(FLOW_DIR)/4_scan_swap.odb))
$(eval $(call stage,6_place,place,$(FLOW_DIR)/5_grid.odb))
$(eval $(call stage,7_stitch,stitch,$(FLOW_DIR)/6_place.odb))
$(eval $(call stage,7_spares,spares,$(FLOW_DIR)/7_stitch.odb))
$(eval $(call stage,8_cts,cts,$(FLOW_DIR)/7_spares.odb flow/reports.tcl))
$(eval $(call stage,9_groute,groute,$(FLOW_DIR)/8_cts.odb flow/reports.tcl))
$(eval $(call stage,10_route,route,$(FLOW_DIR)/9_groute.odb flow/reports.tcl))
$(eval $(call stage,11_final,final,$(FLOW_DIR)/10_route.odb flow/reports.tcl flow/fill.tcl flow/fill.json))
$(FLOW_DIR)/scan_swap.def: $(FLOW_DIR)/4_scan_swap.odb ;
$(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v: $(FLOW_DIR)/7_stitch.odb ;

floorplan: $(FLOW_DIR)/5_grid.odb

$(FLOW_DIR)/check.rpt: $(call hashes,flow/check.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/7_stitch.odb)
	$(call layout,flow/check.tcl) > $(FLOW_DIR)/check.log 2>&1 || { grep 'check: FAIL' $(FLOW_DIR)/check.log; tail -5 $(FLOW_DIR)/check.log; rm -f $@; exit 1; }
check-flow: $(FLOW_DIR)/check.rpt
place: $(FLOW_DIR)/check.rpt
cts: $(FLOW_DIR)/8_cts.odb
groute: $(FLOW_DIR)/9_groute.odb

# final database, DEF and netlist, then the GDS with the cells' and memories' own layouts
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_nominal.spef $(FLOW_DIR)/final_fast.spef: $(FLOW_DIR)/11_final.odb ;
$(FLOW_DIR)/final.gds: $(call hashes,flow/gds.py flow/settings.tcl $(FLOW_DIR)/final.def)
	klayout -zz -r flow/gds.py -rd def_path=$(FLOW_DIR)/final.def -rd gds_path=$@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -5 $(FLOW_DIR)/gds.log; rm -f $@; exit 1; }
route: $(FLOW_DIR)/final.gds

# feed points of the static IR check, where the chip's TopMetal2 straps cross the block's TopMetal1
CHIP_STRAP_PITCH := 150
# the workload run as sign-off names it
POWER_WORKLOAD_pilotfish_180 := test=workload
$(POWER_SETTINGS): scripts/power_sources.py $(FLOW_DIR)/final.def
	$(PYTHON) scripts/power_sources.py $(FLOW_DIR)/final.def $(CHIP_STRAP_PITCH) $@ --workload "$(POWER_WORKLOAD_$(CONFIG))"


# Whole sign-off of one configuration: the sign-off command and the project's own checks on the
# layout, side by side. Either failure fails the target. SIGNOFF_ARGS=--record renews runs/signoff.csv.
OWN_CHECKS ?= scan-flush gating reset-xcheck idle-clock isolation latency clock-report power clock-figures shift-phase density \
    fill-timing port-compare
OWN_CHECK_JOBS ?= 4
SIGNOFF_ARGS ?=
.PHONY: signoff-config layouts
signoff-config: $(FLOW_DIR)/final.gds $(POWER_SETTINGS)
	@mkdir -p $(BUILD)
	status=0; start=$$(date +%s); \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1 & command=$$!; \
	$(MAKE) -k -j$(OWN_CHECK_JOBS) $(OWN_CHECKS) > $(BUILD)/own_checks.log 2>&1 || status=1; \
	wait $$command || status=1; \
	tail -n 60 $(BUILD)/own_checks.log; \
	tail -n 50 $(BUILD)/signoff.log; \
	echo "$(CONFIG): own checks and sign-off took $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Every level of the tree: the layouts of all configurations side by side, then each one's sign-off
# and own checks, one configuration at a time. SIGNOFF_CONFIGS picks some.
SIGNOFF_CONFIGS ?= $(CONFIGS)
layouts:
	$(MAKE) --no-print-directory -j$(words $(SIGNOFF_CONFIGS)) $(addprefix layout-,$(SIGNOFF_CONFIGS))
$(addprefix layout-,$(CONFIGS)): layout-%:
	@mkdir -p $(BUILD_$*)
	$(MAKE) --no-print-directory CONFIG=$* route signoff/$*.power.toml > $(BUILD_$*)/layout.log 2>&1 || { tail -20 $(BUILD_$*)/layout.log; exit 1; }
signoff: layouts
	status=0; start=$$(date +%s); \
	for config in $(SIGNOFF_CONFIGS); do \
	    $(MAKE) --no-print-directory CONFIG=$$config signoff-config || status=1; \
	done; \
	$(foreach config,$(SIGNOFF_CONFIGS),echo "$(config): $$(grep -h 'SIGNOFF \(PASS\|FAIL\|OPEN\|ERROR\)' $(BUILD_$(config))/signoff.log || echo no verdict)";) \
	echo "sign-off of $(SIGNOFF_CONFIGS) took $$(( $$(date +%s) - start )) s"; \
	exit $$status
# Earlier releases, each rebuilt from its release commit: an export of that commit into a folder of
# the build, where its own make signoff rebuilds and signs it off with its own checks.
# - release-2.1 (commit 4f3934a): the 160 MHz grade at lower power, with its power goal.
# - release-2.0 (commit c6e7258): the 160 MHz grade as first released.
# - release-1.2 (commit 0f30438): its make signoff rebuilds release 1.0, runs the release-1.1 ECO on it
#   and the release-1.2 metal-only fix on that, and signs off release 1.2. RELEASE_TARGETS may add
#   signoff-1.1 and signoff-1.0, that commit's sign-off of the two earlier releases.
# - release-3.0 (commit 5f7e3f6): both grades, the 12-lane derivative on its release 3.0 outline.
# - release-4.0 (commit 8c1dec5): the 160 MHz grade, the 12-lane derivative on its 3:2 outline and the
#   512-word report buffer derivative.
# Each gets this tree's port-comparison time-out on its command line. The run's log ends with the
# SHA-256 of each configuration's synthesized netlist and final DEF.
RELEASE_4_0 := 8c1dec5
RELEASE_3_0 := 5f7e3f6
RELEASE_2_1 := 4f3934a
RELEASE_2_0 := c6e7258
RELEASE_1_2 := 0f30438
RELEASE_TARGETS ?= signoff
define release_rule
.PHONY: release-$(1)
release-$(1):
	git cat-file -e $(2)^{commit} || { echo "release-$(1): commit $(2) is not in this repository"; exit 1; }
	rm -rf $(BUILD)/release_$(1)
	mkdir -p $(BUILD)/release_$(1)
	git archive $(2) | tar -x -C $(BUILD)/release_$(1)
	status=0; for target in $(RELEASE_TARGETS); do \
	    $(MAKE) -C $(BUILD)/release_$(1) $$$$target SIGNOFF_ARGS="$(SIGNOFF_ARGS)" \
	        PORT_COMPARE_TIMEOUT=$$(PORT_COMPARE_TIMEOUT) > $(BUILD)/release_$(1)/$$$$target.log 2>&1 || status=1; \
	    grep -h 'SIGNOFF \(PASS\|FAIL\)' $(BUILD)/release_$(1)/$$$$target.log || echo "$$$$target: no verdict"; \
	done; \
	echo "port-comparison time-out: $$(PORT_COMPARE_TIMEOUT) s"; \
	cd $(BUILD)/release_$(1) && find build -path '*/synth/pilotfish.v' -o -path '*/flow/final.def' | sort | xargs -r sha256sum; \
	exit $$$$status
endef
$(eval $(call release_rule,4.0,$(RELEASE_4_0)))

# Clock latencies before the tree (constraints/planned_tree.tcl), from the routed 16-lane layout of
# release 4.0, whose tree gives release 2.1's clock figures. Run make release-4.0 first.
PLANNED_TREE_FROM := $(BUILD)/release_4.0/build/flow
.PHONY: planned-tree
planned-tree:
	test -s $(PLANNED_TREE_FROM)/final.def -a -s $(PLANNED_TREE_FROM)/final_slow.spef || \
	    { echo "planned-tree: no routed layout in $(PLANNED_TREE_FROM), run make release-4.0"; exit 1; }
	TREE_DEF=$(PLANNED_TREE_FROM)/final.def TREE_SPEF=$(PLANNED_TREE_FROM)/final_slow.spef \
	    TREE_OUT=constraints/planned_tree.tcl \
	    TREE_SOURCE="release 4.0's 16-lane layout, final.def sha256 $$(sha256sum $(PLANNED_TREE_FROM)/final.def | cut -c1-12)" \
	    $(call layout,scripts/tree_latencies.tcl) > $(BUILD)/planned_tree.log 2>&1 || { tail -20 $(BUILD)/planned_tree.log; exit 1; }
$(eval $(call release_rule,3.0,$(RELEASE_3_0)))
$(eval $(call release_rule,2.1,$(RELEASE_2_1)))
$(eval $(call release_rule,2.0,$(RELEASE_2_0)))
$(eval $(call release_rule,1.2,$(RELEASE_1_2)))

# Views for the chip, from the signed-off database as it stands. Nothing is rebuilt here, because a
# rebuilt layout would not be the one that passed sign-off.
HANDOFF_FROM ?= $(FLOW_DIR)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_INPUTS := $(addprefix $(HANDOFF_FROM)/,11_final.odb final.gds final.v final_slow.spef final_nominal.spef \
    final_fast.spef chains.txt)
HANDOFF_MODES := func shift
# Every grade names the cell pilotfish, which one chip library never holds twice. The views differ in
# file and Liberty library names, which the scripts take from VIEW_NAME.
VIEW_NAME_pilotfish_180 := pilotfish_180
export VIEW_NAME := $(VIEW_NAME_$(CONFIG))
handoff:
	@for file in $(HANDOFF_INPUTS) $(HANDOFF_FROM)/final.def; do [ -f $$file ] || { echo "handoff: $$file is missing"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs
	for corner in slow fast; do \
	    ABSTRACT_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) FLOW_BUILD=$(HANDOFF_FROM) $(call layout,flow/abstract.tcl) > $(HANDOFF_DIR)/logs/$$corner.log 2>&1 \
	        || { tail -5 $(HANDOFF_DIR)/logs/$$corner.log; exit 1; }; \
	done
	lef=$(FLOW_HOME)/platforms/ihp-sg13g2/lef; \
	$(PYTHON) scripts/lef_antenna.py $(HANDOFF_DIR)/$(VIEW_NAME).lef --def $(HANDOFF_FROM)/final.def \
	    --lef $$lef/sg13g2_tech.lef --lef $$lef/sg13g2_stdcell.lef --macro-folder $$lef --macro-folder $(KIT)/sg13g2_sram/lef \
	    > $(HANDOFF_DIR)/logs/antenna.log || { cat $(HANDOFF_DIR)/logs/antenna.log; exit 1; }
	@cat $(HANDOFF_DIR)/logs/antenna.log
	cp $(HANDOFF_FROM)/final.gds $(HANDOFF_DIR)/$(VIEW_NAME).gds
	cp $(HANDOFF_FROM)/final.v $(HANDOFF_DIR)/$(VIEW_NAME).v
	$(PYTHON) scripts/scan_chains.py write $(HANDOFF_FROM)/chains.txt $(HANDOFF_DIR)/$(VIEW_NAME)_chains.txt
	cp $(HANDOFF_FROM)/final_slow.spef $(HANDOFF_DIR)/$(VIEW_NAME)_slow.spef
	cp $(HANDOFF_FROM)/final_nominal.spef $(HANDOFF_DIR)/$(VIEW_NAME)_typical.spef
	cp $(HANDOFF_FROM)/final_fast.spef $(HANDOFF_DIR)/$(VIEW_NAME)_fast.spef
	for mode in $(HANDOFF_MODES); do cp constraints/handoff_$$mode.sdc $(HANDOFF_DIR)/$(VIEW_NAME)_$$mode.sdc; done
	$(PYTHON) scripts/spare_map.py $(HANDOFF_FROM)/final.def $(HANDOFF_DIR)/$(VIEW_NAME)_spares.txt
	@ls -l $(HANDOFF_DIR)

# Every view read back once, as the chip reads it: the port timing of a scratch top built from the LEF
# and Liberty against the block's own, one corner a session, the slacks of the netlist with each
# corner's SPEF against the routed database, the LEF's antenna data on one long wire of a scratch top,
# the pin places against the floorplan chapter and against release 1.2's LEF, then the GDS, LEF, Liberty and scan netlist. All
# checks run, and any failure fails the target.
READBACK_DIR := $(HANDOFF_DIR)/readback
PIN_RULES_pilotfish_180 := --doc doc/floorplan.rst
PIN_COMPARISON_pilotfish_180 := check
handoff-readback:
	@for view in $(VIEW_NAME).lef $(VIEW_NAME)_slow.lib $(VIEW_NAME)_fast.lib $(VIEW_NAME).v $(VIEW_NAME)_chains.txt \
	    $(VIEW_NAME)_slow.spef $(VIEW_NAME)_typical.spef $(VIEW_NAME)_fast.spef $(foreach mode,$(HANDOFF_MODES),$(VIEW_NAME)_$(mode).sdc); do \
	    [ -f $(HANDOFF_DIR)/$$view ] || { echo "handoff-readback: $(HANDOFF_DIR)/$$view is missing, run make handoff"; exit 1; }; \
	done
	rm -rf $(READBACK_DIR)
	mkdir -p $(READBACK_DIR)/antenna
	status=0; \
	for mode in $(HANDOFF_MODES); do for corner in slow fast; do for side in own block top; do \
	    READBACK_SIDE=$$side READBACK_MODE=$$mode READBACK_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) FLOW_BUILD=$(HANDOFF_FROM) \
	        $(call layout,scripts/readback.tcl) > $(READBACK_DIR)/$${side}_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(READBACK_DIR)/$${side}_$${mode}_$$corner.log; status=1; }; \
	done; done; done; \
	[ $$status = 0 ] && $(PYTHON) scripts/readback.py timing $(READBACK_DIR) --modes $(HANDOFF_MODES) | tee $(READBACK_DIR)/timing.rpt \
	    && grep -q '^PORT TIMING PASS' $(READBACK_DIR)/timing.rpt || status=1; \
	for mode in $(HANDOFF_MODES); do for corner in slow typical fast; do for side in routed netlist; do \
	    READBACK_SIDE=$$side READBACK_MODE=$$mode READBACK_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) FLOW_BUILD=$(HANDOFF_FROM) \
	        $(call layout,scripts/spef_readback.tcl) > $(READBACK_DIR)/spef_$${side}_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(READBACK_DIR)/spef_$${side}_$${mode}_$$corner.log; status=1; }; \
	done; done; done; \
	$(PYTHON) scripts/readback.py spef $(READBACK_DIR) --modes $(HANDOFF_MODES) | tee $(READBACK_DIR)/spef.rpt; \
	grep -q '^SPEF TIMING PASS' $(READBACK_DIR)/spef.rpt || status=1; \
	lef=$(FLOW_HOME)/platforms/ihp-sg13g2/lef; \
	$(PYTHON) scripts/readback.py antenna-top $(HANDOFF_DIR) $(READBACK_DIR)/antenna --tech $$lef/sg13g2_tech.lef || status=1; \
	for case in data bare; do \
	    ANTENNA_CASE=$$case ANTENNA_DIR=$(READBACK_DIR)/antenna HANDOFF_DIR=$(HANDOFF_DIR) FLOW_BUILD=$(HANDOFF_FROM) \
	        $(call layout,scripts/antenna_top.tcl) > $(READBACK_DIR)/antenna/$$case.log 2>&1 \
	        || { tail -5 $(READBACK_DIR)/antenna/$$case.log; status=1; }; \
	done; \
	$(PYTHON) scripts/readback.py antenna $(READBACK_DIR)/antenna | tee $(READBACK_DIR)/antenna.rpt; \
	grep -q '^ANTENNA PASS' $(READBACK_DIR)/antenna.rpt || status=1; \
	$(PYTHON) scripts/check_pins.py $(HANDOFF_DIR)/$(VIEW_NAME).lef $(PIN_RULES_$(CONFIG)) --tech $$lef/sg13g2_tech.lef \
	    | tee $(READBACK_DIR)/pins.rpt; \
	grep -q '^PIN PLACES PASS' $(READBACK_DIR)/pins.rpt || status=1; \
	$(PYTHON) scripts/compare_pins.py $(PIN_COMPARISON_$(CONFIG)) $(HANDOFF_DIR)/$(VIEW_NAME).lef flow/pins_release_1.2.txt \
	    | tee $(READBACK_DIR)/pins_1.2.rpt; \
	grep -q '^PIN COMPARISON PASS' $(READBACK_DIR)/pins_1.2.rpt || status=1; \
	$(PYTHON) scripts/readback.py views $(HANDOFF_DIR) | tee $(READBACK_DIR)/views.rpt; \
	grep -q '^VIEWS PASS' $(READBACK_DIR)/views.rpt || status=1; \
	$(PYTHON) scripts/scan_chains.py check $(HANDOFF_DIR)/$(VIEW_NAME).v --chains $(HANDOFF_FROM)/chains.txt \
	    --list $(HANDOFF_DIR)/$(VIEW_NAME)_chains.txt $(addprefix --lib ,$(TYPICAL_LIBS)) | tee $(READBACK_DIR)/scan.rpt; \
	grep -q '^SCAN NETLIST PASS' $(READBACK_DIR)/scan.rpt || status=1; \
	exit $$status

# floorplan and scan targets of the placed design
$(FLOW_DIR)/check_floorplan.ok: $(call hashes,scripts/check_floorplan.py $(FLOW_COMMON) $(FLOW_DIR)/placed.def $(FLOW_DIR)/scan_swap.def)
	openroad -python -exit scripts/check_floorplan.py $(FLOW_DIR)/placed.def flow/settings.tcl $(FLOW_DIR)/scan_swap.def
	@touch $@
check-floorplan: $(FLOW_DIR)/check_floorplan.ok

# equivalence of the stitched netlist with the RTL
$(BUILD)/equivalence/pass: $(call hashes,$(PROOF_SCRIPTS) $(RTL_LIST) $(RTL_FILES) $(FLOW_DIR)/placed.v)
	$(call prove,$(RTL_LIST),$(FLOW_DIR)/placed.v,$(SYNTH_DIR)/$(SYNTH_HINTS),$(BUILD)/equivalence) > $(BUILD)/equivalence.log 2>&1 || { tail -5 $(BUILD)/equivalence.log; exit 1; }
	@touch $@
equivalence: $(BUILD)/equivalence/pass

# constraints and placement against the locked limits
early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def

ci-flow: place equivalence early check-floorplan

# layout and congestion pictures for the run records
pictures: $(FLOW_DIR)/placed.def
	openroad -exit scripts/pictures.tcl
pictures-routed: $(FLOW_DIR)/final.def
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PREFIX=routed_ PICTURE_ROUTED=1 openroad -exit scripts/pictures.tcl

# spare clusters over the outline, macros and tiles, from the spare map of the final DEF
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
pictures-spares: $(FLOW_DIR)/final.def
	@mkdir -p $(FLOW_DIR)/pictures
	$(PYTHON) scripts/spare_map.py $(FLOW_DIR)/final.def $(FLOW_DIR)/pictures/spares.txt
	$(KLAYOUT_PYTHON) scripts/spare_picture.py $(FLOW_DIR)/pictures/spares.txt $(FLOW_DIR)/final.def \
	    $(FLOW_DIR)/pictures/spares.png --macro-folder $(KIT)/sg13g2_sram/lef

test-flow:
	$(PYTHON) -m pytest -q tests/test_check_floorplan.py

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(HASH_DIR) $(BUILD)/equivalence
include ci.mk
include scripts/checks.mk
include scripts/port_compare.mk
