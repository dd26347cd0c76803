# simulator and its command lines
SIMULATOR := poppy
# The benches keep a 1 ps precision, on which half of 5.555 ns rounds to 2.778 ns, so the clock ran
# 1 ps a period slow and the benches' cycle count drifted. 100 fs holds the half period exactly.
SIMULATOR_TIMESCALE := --timescale-override 1ns/100fs

# $(call simulate_gates,TOP,FILES,PLUSARGS)
# four states from an unknown start, so that a broken chain shows as X at its scan output
simulate_gates = $(SIMULATOR) sim $(SIMULATOR_TIMESCALE) -nospecify -DFUNCTIONAL --top $(1) $(2) $(3)

# $(call simulate_workload,TOP,FILES,PLUSARGS)
# The netlist starts from zeros in two states. In four states the core leaves reset while the ring
# domain is still unknown, and the X that its request synchronizer passes on never clears.
simulate_workload = $(SIMULATOR) sim $(SIMULATOR_TIMESCALE) -nospecify -DFUNCTIONAL --two-state=0 --two-state-module pilotfish --top $(1) $(2) $(3)

# $(call simulate_rtl,TOP,FILES[,PLUSARGS])
# four states from an unknown start, so that a register left out of reset shows as X, with the
# configuration's RTL_DEFINES
simulate_rtl = $(SIMULATOR) sim $(SIMULATOR_TIMESCALE) -DFUNCTIONAL $(addprefix -D,$(RTL_DEFINES)) --top $(1) $(2) $(3)

# $(call simulate_rtl_job,TOP,FILES,PLUSARGS[,DEFINES])
# simulate_rtl on one thread, for runs that go side by side, with NAME=VALUE words as macros
simulate_rtl_job = $(SIMULATOR) sim $(SIMULATOR_TIMESCALE) --threads 1 --build-threads 1 -DFUNCTIONAL $(addprefix -D,$(RTL_DEFINES) $(4)) --top $(1) $(2) $(3)
