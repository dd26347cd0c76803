source flow/settings.tcl
source flow/open.tcl

# one corner a session
set corner $::env(PHASE_CORNER)
if {$corner ni {slow fast}} {
    error "shift phase: corner $corner is neither slow nor fast"
}
read_physical_libraries
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_def $::env(PHASE_DEF)
read_sdc constraints/shift.sdc
read_spef $::env(PHASE_SPEF)
set_propagated_clock [all_clocks]

# worst hold and setup between the two domains in scan shift
report_tns
foreach {from to} {ring_clk clk clk ring_clk} {
    foreach kind {min max} {
        set paths [find_timing_paths -path_delay $kind -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]
        if {[llength $paths] == 0} {
            error "shift phase: no $kind path from $from to $to"
        }
        foreach path $paths {
            puts [format "PHASE %s %s %s -> %s slack %.4f from %s to %s" $corner $kind $from $to [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
