source flow/settings.tcl
source flow/open.tcl
open_stage 4_scan_swap

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on Metal1 and vertical TopMetal1 straps that carry the block's supply pins.
# TopMetal2 is left to the chip. Metal5 carries supply only over the memories, because a Metal5 strap
# over the rows leaves the rails beside it without a via stack to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer]

# Memory grid: the supply pins run upright on Metal4, so Metal5 straps cross them over the whole
# macro and join the TopMetal1 straps above.
define_pdn_grid -name memories -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid memories -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid memories -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid memories -layers [list $macro_strap_layer $top_strap_layer]

pdngen

foreach net $supply_nets {
    check_power_grid -net $net
}

save_stage 5_grid
