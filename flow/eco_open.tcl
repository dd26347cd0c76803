# Opens a database named by its path with its timing views and constraints, as open_stage does for
# a stage of the flow.
proc open_database {path {corners slow}} {
    read_db $path
    if {$corners eq "both"} {
        read_corner_libraries
    } else {
        read_libraries
    }
    read_sdc $::flow_sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_thread_count $::threads
}
