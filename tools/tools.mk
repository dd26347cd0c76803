# synthesis, layout and equivalence tools with their command lines
SYNTHESIS := gatesyn
LAYOUT := laypnr
EQUIVALENCE := eqcheck

# $(call synthesize,FILELIST,OUTDIR), with the configuration's RTL_DEFINES
synthesize = SYNTH_DEFINES="$(RTL_DEFINES)" $(SYNTHESIS) tools/synth.tcl $(1) $(2)

# $(call layout,SCRIPT)
layout = $(LAYOUT) -exit $(1)

# $(call prove,FILELIST,NETLIST,HINTS,OUTDIR), with the configuration's RTL_DEFINES
prove = PROOF_DEFINES="$(RTL_DEFINES)" sh tools/eqcheck.sh $(1) $(2) $(3) $(4) $(THREADS)

# options of the layout tool's own, sourced by every layout stage
export LAYOUT_HOOKS := tools/layout.tcl

# files that synthesis writes beside the netlist for the equivalence proof
SYNTH_HINTS = hints

# scripts behind the calls above, for the stage hashes
SYNTH_SCRIPTS := tools/synth.tcl
PROOF_SCRIPTS := tools/eqcheck.sh tools/drop_port.py
