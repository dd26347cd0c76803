proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

proc read_physical_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs {
        read_lef $lef
    }
}

# Opens the checkpoint of an earlier stage with its timing views and constraints.
proc open_stage {name} {
    read_db $::build_dir/$name.odb
    read_libraries
    read_sdc $::flow_sdc
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_thread_count $::threads
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

proc block {} {
    return [ord::get_db_block]
}

# Instances whose master is a block, keyed by the wrapper instance that holds them.
proc sram_instances {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        foreach wrapper [dict keys $::macro_plan] {
            if {[regexp "^\\\\?${wrapper}\[./\]" $name]} {
                dict set found $wrapper $inst
            }
        }
    }
    return $found
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}
