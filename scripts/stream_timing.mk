.PHONY: stream-timing stream-timing-mutant

# Report stream timing as Pilotfish-RTC interface (512-word report buffer derivative, report stream)
# specifies it, in cycles: header write to header beat, header beat to sums beat, and header to header
# in a drain. The 256-word grades' figures were never confirmed with this check, so it refuses them.
STREAM_TIMING_FIGURES_pilotfish_rb512 := 8 2 4
STREAM_TIMING_FIGURES := $(STREAM_TIMING_FIGURES_$(CONFIG))
STREAM_TIMING_DEFINES = STREAM_HEADER_CYCLES=$(word 1,$(STREAM_TIMING_FIGURES)) \
    STREAM_SUMS_CYCLES=$(word 2,$(STREAM_TIMING_FIGURES)) STREAM_DRAIN_CYCLES=$(word 3,$(STREAM_TIMING_FIGURES))
stream_timing_config = $(if $(STREAM_TIMING_FIGURES),:,echo "$@: set up for pilotfish_rb512 alone \
    (make rb512-$@), not for $(CONFIG)"; exit 1)

STREAM_TIMING_DIR ?= $(BUILD)/stream_timing
STREAM_TIMING_RTL_LIST ?= $(RTL_LIST)
STREAM_TIMING_JOBS ?= 4
STREAM_TIMING_ONLY ?=
# The longest runs, backpressure and coalesce_count, took 75 s and 84 s with four jobs. The time-out
# leaves room for a machine shared with sign-off.
STREAM_TIMING_TIMEOUT ?= 900
# long runs first
STREAM_TIMING_FIRST := backpressure coalesce_count registers reset_core
STREAM_TIMING_FILES = -f $(STREAM_TIMING_DIR)/design/files.f tests/stream_timing_top.sv $(CHECK_TB) $(SRAM_MODELS) $(CELL_MODELS)

stream-timing:
	@$(stream_timing_config)
	@mkdir -p $(STREAM_TIMING_DIR)
	@rm -f $(STREAM_TIMING_DIR)/*.sim.log $(STREAM_TIMING_DIR)/summary.log
	$(PYTHON) scripts/port_compare.py rename $(STREAM_TIMING_RTL_LIST) --prefix design_ --out $(STREAM_TIMING_DIR)/design
	@runs=$$($(PYTHON) scripts/port_compare.py runs $(DESIGN_JSON) $(if $(STREAM_TIMING_ONLY),--only $(STREAM_TIMING_ONLY))) || exit 1; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(STREAM_TIMING_JOBS) \
	    $$(for run in $$runs; do case " $(STREAM_TIMING_FIRST) " in *" $$run "*) echo $(STREAM_TIMING_DIR)/$$run.sim.log;; esac; done) \
	    $$(for run in $$runs; do case " $(STREAM_TIMING_FIRST) " in *" $$run "*) ;; *) echo $(STREAM_TIMING_DIR)/$$run.sim.log;; esac; done); \
	status=0; \
	$(PYTHON) scripts/stream_timing.py summary $(STREAM_TIMING_DIR) $$runs --figures $(STREAM_TIMING_FIGURES) \
	    > $(STREAM_TIMING_DIR)/summary.log || status=1; \
	cat $(STREAM_TIMING_DIR)/summary.log; \
	echo "stream timing took $$(( $$(date +%s) - start )) s with $(STREAM_TIMING_JOBS) jobs"; \
	exit $$status

$(STREAM_TIMING_DIR)/%.sim.log:
	@plusargs=$$($(PYTHON) scripts/port_compare.py plusargs $(DESIGN_JSON) $*) || exit 1; \
	start=$$(date +%s); \
	timeout $(STREAM_TIMING_TIMEOUT) $(call simulate_rtl_job,pilotfish_tb,$(STREAM_TIMING_FILES),$$plusargs +stream_timing_run=$*,$(STREAM_TIMING_DEFINES)) \
	    > $@.new 2>&1; \
	echo "simulator exit $$? after $$(( $$(date +%s) - start )) s" >> $@.new; \
	mv $@.new $@; \
	grep -h '^STREAM TIMING \(PASS\|FAIL\) ' $@ || echo "$*: no verdict"

# The check must pass on a copy of the working RTL and fail on a copy whose first buffer read after
# each core reset waits a cycle. reset_ring joins the workload so that the copy times every measure.
STREAM_TIMING_MUTANT_DIR ?= $(BUILD)/stream_timing_mutant
STREAM_TIMING_MUTANT_RUNS ?= workload reset_ring
stream-timing-mutant:
	@$(stream_timing_config)
	$(PYTHON) scripts/stream_timing.py mutant --scratch $(STREAM_TIMING_MUTANT_DIR) --runs $(STREAM_TIMING_MUTANT_RUNS) \
	    --config $(CONFIG) --list $(RTL_LIST) --make "$(MAKE)"
