CHECK_DIR ?= $(BUILD)/checks
latest = $(firstword $(wildcard $(FLOW_DIR)/$(1)) $(FLOW_DIR)/$(2))
CHECK_NETLIST ?= $(call latest,final.v,placed.v)
CHECK_DEF ?= $(call latest,final.def,placed.def)
CHECK_SPEF ?= $(wildcard $(FLOW_DIR)/final_nominal.spef)
CHECK_SLOW_SPEF ?= $(wildcard $(FLOW_DIR)/final_slow.spef)
CHECK_CHAINS ?= $(FLOW_DIR)/chains.txt
CHECK_SYNTH ?= $(SYNTH_DIR)/pilotfish.v
CHECK_TIMEOUT ?= 5400
CHECK_FLOW_DIR ?= $(FLOW_DIR)
CHECK_TB ?= tb/pilotfish_tb.sv
CHECK_CASES ?= $(CASES)
CHECK_LANES ?= $(LANES)
CHECK_PLUSARGS ?=
CHECK_RTL_LIST ?= $(RTL_LIST)
CHECK_RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(CHECK_RTL_LIST) 2>/dev/null)

include tools/sim.mk

.PHONY: checks scan-flush gating isolation latency clock-report power reset-xcheck test-checks

# kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_SIZES := 256x16 256x32 256x64 64x64
SRAM_MODELS := $(foreach size,$(SRAM_SIZES),$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
TYPICAL_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach size,$(SRAM_SIZES),$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)
GATE_FILES = $(CHECK_NETLIST) $(SRAM_MODELS) $(CELL_MODELS)
WORKLOADS := workload tracking idle

checks: scan-flush gating reset-xcheck idle-clock isolation latency clock-report power

# scan shift through every chain
$(CHECK_DIR)/scan_flush.log: tests/scan_flush_tb.sv scripts/check_scan_flush.py $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(CHECK_DIR)
	cycles=$$(awk '$$2 > longest { longest = $$2 } END { print longest + 40 }' $(CHECK_CHAINS)); \
	timeout 600 $(call simulate_gates,scan_flush_tb,tests/scan_flush_tb.sv $(GATE_FILES),+cycles=$$cycles) \
	    > $(CHECK_DIR)/scan_flush.sim.log 2>&1 || { tail -5 $(CHECK_DIR)/scan_flush.sim.log; exit 1; }
	$(PYTHON) scripts/check_scan_flush.py $(CHECK_DIR)/scan_flush.sim.log --chains $(CHECK_CHAINS) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@
scan-flush: $(CHECK_DIR)/scan_flush.log

# clock-gating coverage and test enables, after synthesis and after layout
gating: scripts/check_clock_gating.py scripts/netlist.py $(CHECK_SYNTH) $(CHECK_NETLIST)
	$(PYTHON) scripts/check_clock_gating.py $(CHECK_SYNTH) --top pilotfish $(addprefix --lib ,$(TYPICAL_LIBS))
	$(PYTHON) scripts/check_clock_gating.py $(CHECK_NETLIST) --top pilotfish $(addprefix --lib ,$(TYPICAL_LIBS))

# workload dumps of the netlist
$(CHECK_DIR)/%.vcd: tests/activity_dump.sv $(CHECK_TB) $(CHECK_CASES)/%.prog.hex $(CHECK_CASES)/%.exp.hex $(CHECK_NETLIST)
	@mkdir -p $(CHECK_DIR)
	timeout $(CHECK_TIMEOUT) $(call simulate_workload,activity_dump,tests/activity_dump.sv $(CHECK_TB) $(GATE_FILES),+test=$* +cases=$(CHECK_CASES)/ +period_ns=$(CORE_PERIOD) +dump=$@ $(CHECK_PLUSARGS)) \
	    > $(CHECK_DIR)/$*.sim.log 2>&1 || { rm -f $@; tail -5 $(CHECK_DIR)/$*.sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(CHECK_DIR)/$*.sim.log || { rm -f $@; tail -5 $(CHECK_DIR)/$*.sim.log; exit 1; }

# idle lanes and lags
$(CHECK_DIR)/isolation_%.log: $(CHECK_DIR)/%.vcd scripts/check_isolation.py scripts/program.py scripts/vcd.py
	$(PYTHON) scripts/check_isolation.py $< --program $(CHECK_CASES)/$*.prog.hex --name $* --lanes $(CHECK_LANES) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@
isolation: $(CHECK_DIR)/isolation_idle.log $(CHECK_DIR)/isolation_tracking.log

# sample latency to the accumulators
$(CHECK_DIR)/latency.log: $(CHECK_DIR)/workload.vcd scripts/check_latency.py scripts/vcd.py
	$(PYTHON) scripts/check_latency.py $< --lanes $(CHECK_LANES) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@
latency: $(CHECK_DIR)/latency.log

# the same check on an RTL workload dump, and on a copy of the RTL with one register more on the sample path
.PHONY: latency-rtl latency-mutant
$(CHECK_DIR)/latency_rtl.log: tests/activity_dump.sv $(CHECK_TB) $(CHECK_RTL_LIST) $(CHECK_RTL_FILES) scripts/check_latency.py scripts/vcd.py \
    $(CHECK_CASES)/workload.prog.hex $(CHECK_CASES)/workload.exp.hex
	@mkdir -p $(CHECK_DIR)
	timeout 900 $(call simulate_rtl_job,activity_dump,-f $(CHECK_RTL_LIST) tests/activity_dump.sv $(CHECK_TB) $(SRAM_MODELS) $(CELL_MODELS),+test=workload +cases=$(CHECK_CASES)/ +period_ns=$(CORE_PERIOD) +dump=$(CHECK_DIR)/workload_rtl.vcd) \
	    > $(CHECK_DIR)/workload_rtl.sim.log 2>&1 || { rm -f $(CHECK_DIR)/workload_rtl.vcd; tail -5 $(CHECK_DIR)/workload_rtl.sim.log; exit 1; }
	@echo "workload bench: $$(grep -h '^BENCH \(PASS\|FAIL\)' $(CHECK_DIR)/workload_rtl.sim.log || echo no verdict)"
	$(PYTHON) scripts/check_latency.py $(CHECK_DIR)/workload_rtl.vcd --lanes $(CHECK_LANES) > $@.new; status=$$?; \
	rm -f $(CHECK_DIR)/workload_rtl.vcd; \
	[ $$status = 0 ] || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@
latency-rtl: $(CHECK_DIR)/latency_rtl.log

latency-mutant: scripts/rtl_mutants.py
	$(PYTHON) scripts/rtl_mutants.py latency --list $(CHECK_RTL_LIST) --scratch $(BUILD)/latency_mutant --config $(CONFIG)

# clock tree figures of the layout
$(CHECK_DIR)/clock.log: scripts/clock_report.tcl scripts/check_clock_report.py $(CHECK_DEF) $(CHECK_SLOW_SPEF)
	@mkdir -p $(CHECK_DIR)
	CLOCK_DEF=$(CHECK_DEF) CLOCK_SPEF=$(CHECK_SLOW_SPEF) timeout 900 $(call layout,scripts/clock_report.tcl) \
	    > $(CHECK_DIR)/clock.rpt 2>&1 || { tail -5 $(CHECK_DIR)/clock.rpt; exit 1; }
	$(PYTHON) scripts/check_clock_report.py $(CHECK_DIR)/clock.rpt > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@
clock-report: $(CHECK_DIR)/clock.log

# clock arrivals at slow and fast for the chip's tree, one corner a session
.PHONY: clock-figures shift-phase
CLOCK_CORNERS := slow fast
$(CHECK_DIR)/clock_%.rpt: scripts/clock_report.tcl scripts/check_clock_report.py $(CHECK_FLOW_DIR)/final.def $(CHECK_FLOW_DIR)/final_%.spef
	@mkdir -p $(CHECK_DIR)
	CLOCK_CORNER=$* CLOCK_DEF=$(CHECK_FLOW_DIR)/final.def CLOCK_SPEF=$(CHECK_FLOW_DIR)/final_$*.spef timeout 900 $(call layout,scripts/clock_report.tcl) \
	    > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	$(PYTHON) scripts/check_clock_report.py $@.new --figures --corner $* > $(CHECK_DIR)/clock_$*.log || { cat $(CHECK_DIR)/clock_$*.log; exit 1; }
	@mv $@.new $@
	@cat $(CHECK_DIR)/clock_$*.log
clock-figures: $(foreach corner,$(CLOCK_CORNERS),$(CHECK_DIR)/clock_$(corner).rpt)

# hold and setup between the two clock domains in scan shift, for the chip's phase budget
$(CHECK_DIR)/shift_phase_%.rpt: scripts/shift_phase.tcl $(CHECK_DEF) $(CHECK_FLOW_DIR)/final_%.spef constraints/shift.sdc
	@mkdir -p $(CHECK_DIR)
	PHASE_CORNER=$* PHASE_DEF=$(CHECK_DEF) PHASE_SPEF=$(CHECK_FLOW_DIR)/final_$*.spef timeout 900 $(call layout,scripts/shift_phase.tcl) \
	    > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	@[ $$(grep -c '^PHASE' $@.new) = 4 ] || { echo "shift phase: expected four paths in $@.new"; exit 1; }
	@mv $@.new $@
	@grep '^PHASE' $@
shift-phase: $(foreach corner,$(CLOCK_CORNERS),$(CHECK_DIR)/shift_phase_$(corner).rpt)

# power of each workload over its streaming window, typical corner
$(CHECK_DIR)/%.window.vcd: $(CHECK_DIR)/%.vcd scripts/activity_window.py scripts/vcd.py
	$(PYTHON) scripts/activity_window.py $< $@ --scope activity_dump.bench.dut > $(CHECK_DIR)/$*.window.log || { cat $(CHECK_DIR)/$*.window.log; rm -f $@; exit 1; }

$(CHECK_DIR)/%.power.rpt: $(CHECK_DIR)/%.window.vcd scripts/power.tcl $(CHECK_DEF) $(CHECK_SPEF)
	POWER_DEF=$(CHECK_DEF) POWER_SPEF=$(CHECK_SPEF) POWER_VCD=$< POWER_SCOPE=activity_dump/bench/dut \
	    timeout 1800 openroad -no_init -exit scripts/power.tcl > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	@mv $@.new $@

$(CHECK_DIR)/power.log: $(foreach name,$(WORKLOADS),$(CHECK_DIR)/$(name).power.rpt) scripts/check_power.py
	$(PYTHON) scripts/check_power.py --full $(CHECK_DIR)/workload.power.rpt --tracking $(CHECK_DIR)/tracking.power.rpt \
	    --idle $(CHECK_DIR)/idle.power.rpt $(if $(CHECK_SPEF),,--estimated-parasitics) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@
power: $(CHECK_DIR)/power.log

test-checks:
	$(PYTHON) -m pytest -q tests/test_check_clock_gating.py tests/test_checks.py tests/test_power_breakdown.py \
	    tests/test_port_compare.py tests/test_mutate.py tests/test_rtl_mutants.py tests/test_directed.py

# no control output unknown after reset, four states from an unknown start
$(CHECK_DIR)/reset_xcheck.log: tests/reset_xcheck_tb.sv $(CHECK_RTL_LIST) $(CHECK_RTL_FILES)
	@mkdir -p $(CHECK_DIR)
	timeout 600 $(call simulate_rtl,reset_xcheck_tb,-f $(CHECK_RTL_LIST) tests/reset_xcheck_tb.sv $(SRAM_MODELS) $(CELL_MODELS),+lanes=$(CHECK_LANES)) \
	    > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	@grep -q '^XCHECK PASS' $@.new || { tail -5 $@.new; exit 1; }
	@mv $@.new $@
	@grep '^XCHECK' $@
reset-xcheck: $(CHECK_DIR)/reset_xcheck.log

# directed bench runs: a lane period and a coarse group that start on a -1 chip, and STATUS read with
# exactly 8 words waiting
.PHONY: directed directed-cases directed-mutants
DIRECTED_CASES := tests/directed
DIRECTED_RUNS := restart_lanes restart_groups status_queue reset_stall late_ready disable_queues disable_table reset_handshake
DIRECTED_DIR := $(CHECK_DIR)/directed
directed-cases:
	$(PYTHON) model/directed.py --lanes $(LANES) --out $(DIRECTED_CASES) --check

$(DIRECTED_DIR)/%.sim.log: $(CHECK_TB) $(CHECK_RTL_LIST) $(CHECK_RTL_FILES) $(DIRECTED_CASES)/%.prog.hex $(DIRECTED_CASES)/%.exp.hex
	@mkdir -p $(DIRECTED_DIR)
	@rm -f $@ $(DIRECTED_DIR)/$*.failed.log
	timeout 600 $(call simulate_rtl_job,pilotfish_tb,-f $(CHECK_RTL_LIST) $(CHECK_TB) $(SRAM_MODELS) $(CELL_MODELS),+test=$* +cases=$(DIRECTED_CASES)/ +period_ns=$(CORE_PERIOD)) \
	    > $@.new 2>&1; status=$$?; \
	mv $@.new $@; \
	echo "$*: $$(grep -h '^BENCH \(PASS\|FAIL\)' $@ || echo no verdict)"; \
	[ $$status = 0 ] && grep -q '^BENCH PASS' $@ || { mv $@ $(DIRECTED_DIR)/$*.failed.log; exit 1; }
directed: directed-cases $(foreach run,$(DIRECTED_RUNS),$(DIRECTED_DIR)/$(run).sim.log)

directed-mutants: scripts/rtl_mutants.py
	$(PYTHON) scripts/rtl_mutants.py directed --list $(CHECK_RTL_LIST) --scratch $(BUILD)/directed_mutants --runs $(DIRECTED_RUNS) \
	    --config $(CONFIG)

.PHONY: idle-clock idle-clock-mutants

# idle lanes and lags on the RTL, every gate cell and operand register in every cycle
IDLE_CLOCK_RUNS := idle tracking
$(CHECK_DIR)/idle_clock.log: tests/idle_clock_tb.sv $(CHECK_TB) $(CHECK_RTL_LIST) $(CHECK_RTL_FILES) \
    $(foreach run,$(IDLE_CLOCK_RUNS),$(CHECK_CASES)/$(run).prog.hex $(CHECK_CASES)/$(run).exp.hex)
	@mkdir -p $(CHECK_DIR)
	@rm -f $@.new
	status=0; \
	for run in $(IDLE_CLOCK_RUNS); do \
	    log=$(CHECK_DIR)/idle_clock_$$run.sim.log; \
	    timeout 600 $(call simulate_rtl,idle_clock_tb,-f $(CHECK_RTL_LIST) tests/idle_clock_tb.sv $(CHECK_TB) $(SRAM_MODELS) $(CELL_MODELS),+test=$$run +cases=$(CHECK_CASES)/ +lanes=$(CHECK_LANES) +period_ns=$(CORE_PERIOD) $(CHECK_PLUSARGS)) \
	        > $$log 2>&1 || status=1; \
	    grep -q '^BENCH PASS' $$log || { echo "$$run: no BENCH PASS in $$log" >> $@.new; status=1; }; \
	    grep -E "^IDLE CLOCK ERROR|^$$run: |^IDLE CLOCK (PASS|FAIL)" $$log >> $@.new || { echo "$$run: no verdict in $$log" >> $@.new; status=1; }; \
	    grep -q '^IDLE CLOCK PASS' $$log || status=1; \
	done; \
	cat $@.new; \
	[ $$status = 0 ] && mv $@.new $@
idle-clock: $(CHECK_DIR)/idle_clock.log

# the check must fail on each power-only survivor of the mutant draw
idle-clock-mutants: scripts/mutate.py
	$(PYTHON) scripts/mutate.py --scratch $(BUILD)/idle_clock_mutants --config $(CONFIG) --list $(RTL_LIST)

# metal density of the layout over its outline, against the kit's bounds
.PHONY: density
$(CHECK_DIR)/density.log: scripts/density.py $(CHECK_FLOW_DIR)/final.gds
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/density.py $(CHECK_FLOW_DIR)/final.gds > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@
density: $(CHECK_DIR)/density.log

# setup and hold on the flow's own extraction, which counts the metal fill, at every corner and mode,
# and the read paths of each memory at the slow corner with each memory's clock lead over its capture
# registers, at least the bound of its macro (Pilotfish-RTC specification, Release 5.0, Budgets at
# 5.555 ns)
.PHONY: fill-timing
FILL_TIMING := $(CHECK_DIR)/fill_timing
MEMORY_LEAD_BOUNDS_pilotfish_180 := u_code_table=0.34 u_cand_list=0.48 u_trig_table=0.48 u_hyp_table=0.50 \
    u_report_buf=0.50 u_dwell_store=0.50
$(FILL_TIMING)/%.log: scripts/extracted_timing.tcl $(CHECK_DEF) $(CHECK_SPEF) $(CHECK_SLOW_SPEF)
	@mkdir -p $(FILL_TIMING)
	TIMING_DIR=$(CHECK_FLOW_DIR) TIMING_MODE=$(word 1,$(subst _, ,$*)) TIMING_CORNER=$(word 2,$(subst _, ,$*)) \
	    $(if $(filter func_slow func_fast,$*),TIMING_MEMORIES=1) $(call layout,scripts/extracted_timing.tcl) > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	@mv $@.new $@
fill-timing: $(foreach mode,func shift,$(foreach corner,slow typical fast,$(FILL_TIMING)/$(mode)_$(corner).log))
	@grep -q '^FILLS [1-9]' $(CHECK_DEF) || { echo "fill timing: $(CHECK_DEF) holds no metal fill"; exit 1; }
	@cat $^ | grep '^TIMING\|^MEMORY'
	@[ $$(cat $^ | grep -c '^TIMING') = 12 ] || { echo "FILL TIMING FAIL: not every mode and corner reported"; exit 1; }
	@[ $$(cat $^ | grep -c '^MEMORY') = 12 ] || { echo "FILL TIMING FAIL: not every memory's read paths reported at the slow and fast corners"; exit 1; }
	@! cat $^ | grep '^TIMING' | awk '$$5 < 0 { bad = 1 } END { exit !bad }' || { echo "FILL TIMING FAIL: a negative slack"; exit 1; }
	@$(PYTHON) scripts/check_memory_leads.py $(FILL_TIMING)/func_slow.log --fast $(FILL_TIMING)/func_fast.log \
	    --period $(CORE_PERIOD) $(addprefix --bound ,$(MEMORY_LEAD_BOUNDS_$(CONFIG))) || { echo "FILL TIMING FAIL: a memory clock's lead or read hold"; exit 1; }
	@echo "FILL TIMING PASS"


# power by unit and by kind, for the full-load and tracking streams and for the workload run
# before, during and after its stream
.PHONY: power-breakdown
BREAKDOWN_SIGNOFF ?= $(wildcard build/signoff/$(CONFIG)/power/instances.tsv)
BREAKDOWN_TABLES := workload.window tracking.window workload.before workload.after workload

$(CHECK_DIR)/%.before.vcd: $(CHECK_DIR)/%.vcd scripts/activity_window.py scripts/vcd.py
	$(PYTHON) scripts/activity_window.py $< $@ --scope activity_dump.bench.dut --part before > $(CHECK_DIR)/$*.before.log || { cat $(CHECK_DIR)/$*.before.log; rm -f $@; exit 1; }

$(CHECK_DIR)/%.after.vcd: $(CHECK_DIR)/%.vcd scripts/activity_window.py scripts/vcd.py
	$(PYTHON) scripts/activity_window.py $< $@ --scope activity_dump.bench.dut --part after > $(CHECK_DIR)/$*.after.log || { cat $(CHECK_DIR)/$*.after.log; rm -f $@; exit 1; }

$(CHECK_DIR)/%.instances.tsv: $(CHECK_DIR)/%.vcd scripts/power_instances.tcl $(CHECK_DEF) $(CHECK_SPEF)
	POWER_DEF=$(CHECK_DEF) POWER_SPEF=$(CHECK_SPEF) POWER_VCD=$< POWER_SCOPE=activity_dump/bench/dut POWER_TABLE=$@ \
	    timeout 1800 openroad -no_init -exit scripts/power_instances.tcl > $(CHECK_DIR)/$*.instances.log 2>&1 || { tail -5 $(CHECK_DIR)/$*.instances.log; rm -f $@; exit 1; }
	@grep -q '^POWER END' $(CHECK_DIR)/$*.instances.log || { tail -5 $(CHECK_DIR)/$*.instances.log; rm -f $@; exit 1; }

# a table and the power report of its own run, so that the breakdown can hold the table to the report
breakdown_table = --table "$(1)=$(CHECK_DIR)/$(2).instances.tsv" --expect "$(1)=$(CHECK_DIR)/$(2).instances.log"

$(CHECK_DIR)/power_breakdown.rst: $(foreach table,$(BREAKDOWN_TABLES),$(CHECK_DIR)/$(table).instances.tsv) $(BREAKDOWN_SIGNOFF) \
    scripts/power_breakdown.py scripts/netlist.py $(CHECK_NETLIST)
	$(PYTHON) scripts/power_breakdown.py $(CHECK_NETLIST) --top pilotfish $(addprefix --lib ,$(TYPICAL_LIBS)) \
	    $(call breakdown_table,full load,workload.window) --window "full load=$(CHECK_DIR)/workload.window.log" \
	    $(call breakdown_table,tracking,tracking.window) --window "tracking=$(CHECK_DIR)/tracking.window.log" \
	    $(call breakdown_table,before,workload.before) --window "before=$(CHECK_DIR)/workload.before.log" \
	    $(call breakdown_table,after,workload.after) --window "after=$(CHECK_DIR)/workload.after.log" \
	    $(call breakdown_table,whole run,workload) --whole-run "whole run" \
	    $(if $(BREAKDOWN_SIGNOFF),--table "sign-off=$(BREAKDOWN_SIGNOFF)" --expect "sign-off=$(dir $(BREAKDOWN_SIGNOFF))../report.json" --whole-run sign-off) \
	    --split "before,full load,after" > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@
power-breakdown: $(CHECK_DIR)/power_breakdown.rst
