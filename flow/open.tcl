# options that only the layout tool in use knows
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
} else {
    proc tool_options {command} {
        return {}
    }
    proc estimate_from_extraction_rules {rules} {
    }
}

proc read_libraries {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# Both timing corners, from the clock tree on, so that hold is repaired at slow and fast at once.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

proc read_physical_libraries {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs {
        read_lef $lef
    }
}

# Opens the checkpoint of an earlier stage with its timing views and constraints. Stages after the
# clock tree set ::clock_tree_built first, so that the port delays count from the mean arrival.
proc open_stage {name {corners slow}} {
    read_db $::build_dir/$name.odb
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

# Halo of each memory as the macro stage left it in the layout: the hard placement blockage that
# holds the macro's box, in microns, keyed by wrapper.
proc macro_halos {} {
    set halos {}
    foreach {wrapper inst} [sram_instances] {
        set box [$inst getBBox]
        set found {}
        foreach blockage [[block] getBlockages] {
            if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
            set halo [$blockage getBBox]
            if {[$halo xMin] <= [$box xMin] && [$halo yMin] <= [$box yMin] &&
                [$halo xMax] >= [$box xMax] && [$halo yMax] >= [$box yMax]} {
                set found [list [microns [$halo xMin]] [microns [$halo yMin]] [microns [$halo xMax]] [microns [$halo yMax]]]
            }
        }
        if {$found eq ""} {
            error "no halo holds the memory of $wrapper"
        }
        dict set halos $wrapper $found
    }
    return $halos
}

# The crossroad west of the report channel's mouth: between the code-phase table's halo and the
# dwell store's, from the dwell store's lower halo edge up to the code-phase table's.
proc crossroad_region {halos} {
    lassign [dict get $halos u_code_table] - north_bottom code_east -
    lassign [dict get $halos u_dwell_store] dwell_west dwell_bottom - -
    return [list $code_east $dwell_bottom $dwell_west $north_bottom]
}
