# The 16-lane grade at 160 MHz, built in build/.
include = ["signoff/pilotfish_160.limits.toml", "signoff/pilotfish_160.power.toml", "signoff/pilotfish_block.toml"]
design = "design.json"

[files]
synth = "build/synth/pilotfish.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
