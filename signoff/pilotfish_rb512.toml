# The 16-lane grade with the 512-word report buffer, built in build/rb512/.
include = ["signoff/pilotfish_rb512.limits.toml", "signoff/pilotfish_rb512.power.toml", "signoff/pilotfish_block.toml"]
design = "design_rb512.json"

[files]
synth = "build/rb512/synth/pilotfish.v"
def = "build/rb512/flow/final.def"
gds = "build/rb512/flow/final.gds"

# the report buffer's deeper macro, beside the four of the block's shared file
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }
