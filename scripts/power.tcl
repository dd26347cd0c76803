source flow/settings.tcl
source flow/open.tcl

# typical corner
read_physical_libraries
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
    read_liberty [view_of lib ${master}_typ_1p20V_25C.lib]
}
read_def $::env(POWER_DEF)
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# parasitics from the layout, or estimated from placement until it is routed
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "PINS [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]"

# standard cells and macros apart
set macros [get_cells -filter "is_memory" *]
puts "POWER design"
report_power -digits 6
puts "POWER macros"
report_power -instances $macros -digits 6
puts "POWER END"
