THREADS ?= 8
BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
HASH_DIR := $(BUILD)/hash
RTL_LIST ?= rtl/files.f
PYTHON ?= python3

include tools/tools.mk

export FLOW_BUILD := $(FLOW_DIR)
export SYNTH_BUILD := $(SYNTH_DIR)
export FLOW_THREADS := $(THREADS)
export QT_QPA_PLATFORM := offscreen
export XDG_RUNTIME_DIR ?= /tmp/runtime-$(shell id -u)

.PHONY: synth floorplan place check-flow check-floorplan equivalence early ci-flow pictures test-flow clean-flow FORCE

# A stage reruns when the content of an input changes: each input has a hash file that is only
# rewritten when the hash differs, and stages depend on the hash files.
$(HASH_DIR)/%.sha: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@
hashes = $(addprefix $(HASH_DIR)/,$(addsuffix .sha,$(1)))

RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) 2>/dev/null | \
    while read -r file; do [ -n "$$file" ] && { [ -e "$$file" ] && echo "$$file" || echo "$(dir $(RTL_LIST))$$file"; }; done)
CONSTRAINTS := constraints/clocks.sdc constraints/ports.sdc constraints/flow.sdc
FLOW_COMMON := flow/settings.tcl flow/open.tcl

# synthesis
$(SYNTH_DIR)/pilotfish.v: $(call hashes,$(SYNTH_SCRIPTS) tools/tools.mk flow/settings.tcl $(CONSTRAINTS) $(RTL_LIST) $(RTL_FILES))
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
$(eval $(call stage,3_pins,pins,$(FLOW_DIR)/2_macros.odb))
$(eval $(call stage,4_scan_swap,scan_swap,$(FLOW_DIR)/3_pins.odb))
$(eval $(call stage,5_grid,grid,$(FLOW_DIR)/4_scan_swap.odb))
$(eval $(call stage,6_place,place,$(FLOW_DIR)/5_grid.odb))
$(eval $(call stage,7_stitch,stitch,$(FLOW_DIR)/6_place.odb))
$(FLOW_DIR)/scan_swap.def: $(FLOW_DIR)/4_scan_swap.odb ;
$(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v: $(FLOW_DIR)/7_stitch.odb ;

floorplan: $(FLOW_DIR)/5_grid.odb

$(FLOW_DIR)/check.rpt: $(call hashes,flow/check.tcl $(FLOW_COMMON) $(CONSTRAINTS) $(FLOW_DIR)/7_stitch.odb)
	$(call layout,flow/check.tcl) > $(FLOW_DIR)/check.log 2>&1 || { grep 'check: FAIL' $(FLOW_DIR)/check.log; tail -5 $(FLOW_DIR)/check.log; rm -f $@; exit 1; }
check-flow: $(FLOW_DIR)/check.rpt
place: $(FLOW_DIR)/check.rpt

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
	signoff run signoff/pilotfish.toml --early $(FLOW_DIR)/placed.def

ci-flow: place equivalence early check-floorplan

# layout and congestion pictures for the run records
pictures: $(FLOW_DIR)/placed.def
	openroad -exit scripts/pictures.tcl

test-flow:
	$(PYTHON) -m pytest -q tests/test_check_floorplan.py

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(HASH_DIR) $(BUILD)/equivalence
include ci.mk
