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

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    estimate_parasitics -placement
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "PINS [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}]"

# one row for each instance, in watts
set scene [sta::cmd_scene]
set table [open $::env(POWER_TABLE).new w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {0.0 0.0 0.0 0.0}
set count 0
foreach inst [get_cells *] {
    set figures [sta::instance_power $inst $scene]
    puts $table "[get_full_name $inst]\t[get_property $inst ref_name]\t[join $figures \t]"
    set sums [lmap sum $sums figure $figures {expr {$sum + $figure}}]
    incr count
}
close $table
file rename -force $::env(POWER_TABLE).new $::env(POWER_TABLE)

# the group report of the same run, to compare the table with
report_power -digits 6
puts "INSTANCES $count internal [lindex $sums 0] switching [lindex $sums 1] leakage [lindex $sums 2] total [lindex $sums 3]"
puts "POWER END"
