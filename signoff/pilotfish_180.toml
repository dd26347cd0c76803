# The 16-lane grade at 180 MHz, built in build/.
include = ["signoff/pilotfish_180.limits.toml", "signoff/pilotfish_180.power.toml", "signoff/pilotfish_block.toml"]
design = "design.json"

[files]
synth = "build/synth/pilotfish.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
