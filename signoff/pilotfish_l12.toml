# The 12-lane derivative at 160 MHz, built in build/l12/.
include = ["signoff/pilotfish_l12.limits.toml", "signoff/pilotfish_l12.power.toml", "signoff/pilotfish_block.toml"]
design = "design_l12.json"

[files]
synth = "build/l12/synth/pilotfish.v"
def = "build/l12/flow/final.def"
gds = "build/l12/flow/final.gds"
