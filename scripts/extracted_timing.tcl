source flow/settings.tcl
source flow/open.tcl

# one corner and one mode a session, on the flow's own extraction (metal fill included)
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set views {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
set spefs {slow final_slow.spef typical final_nominal.spef fast final_fast.spef}
if {![dict exists $views $corner] || $mode ni {func shift}} {
    error "extracted timing: corner $corner or mode $mode is not known"
}
read_physical_libraries
read_liberty $platform/lib/sg13g2_stdcell_[dict get $views $corner].lib
foreach master $sram_masters {
    read_liberty [view_of lib ${master}_[dict get $sram_views $corner].lib]
}
read_def $::env(TIMING_DIR)/final.def

# port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $::env(TIMING_DIR)/[dict get $spefs $corner]
set_propagated_clock [all_clocks]

foreach kind {max min} name {setup hold} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        error "extracted timing: no $name path"
    }
    set path [lindex $paths 0]
    foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} {
            set path $other
        }
    }
    puts [format "TIMING %s %s %s %.3f from %s to %s" $mode $corner $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# the worst path through each pin that a fix changed
if {[info exists ::env(TIMING_THROUGH)]} {
    foreach pin_name [split $::env(TIMING_THROUGH)] {
        set pin [get_pins $pin_name]
        foreach kind {max min} name {setup hold} {
            set paths [find_timing_paths -path_delay $kind -through $pin -group_path_count 1]
            if {[llength $paths] == 0} {
                error "extracted timing: no $name path through $pin_name"
            }
            puts [format "THROUGH %s %s %s %s %.3f" $mode $corner $name $pin_name [get_property [lindex $paths 0] slack]]
        }
    }
}

# worst read path of each memory, with the clock arrivals at the macro and at the capture register
if {[info exists ::env(TIMING_MEMORIES)]} {
    dict for {wrapper inst} [sram_instances] {
        set outputs [get_pins -quiet "[$inst getName]/A_DOUT*"]
        set paths [find_timing_paths -path_delay max -through $outputs -group_path_count 1]
        if {[llength $outputs] == 0 || [llength $paths] == 0} {
            error "extracted timing: no read path of $wrapper"
        }
        set path [lindex $paths 0]
        set capture [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]] -filter "name == CLK"]
        set inputs [get_pins -quiet "[$inst getName]/A_DIN* [$inst getName]/A_ADDR* [$inst getName]/A_MEN [$inst getName]/A_WEN [$inst getName]/A_REN"]
        set writes [find_timing_paths -path_delay max -to $inputs -group_path_count 1]
        set holds [find_timing_paths -path_delay min -to $inputs -group_path_count 1]
        if {[llength $writes] == 0 || [llength $holds] == 0} {
            error "extracted timing: no path into the inputs of $wrapper"
        }

        # read-side hold, with the capture clock's arrival so that the capture edge can be told
        set read_holds [find_timing_paths -path_delay min -through $outputs -group_path_count 1]
        if {[llength $read_holds] == 0} {
            error "extracted timing: no read hold path of $wrapper"
        }
        set read_hold [lindex $read_holds 0]
        set hold_capture [get_pins -of_objects [get_cells -of_objects [get_property $read_hold endpoint]] -filter "name == CLK"]
        puts [format "MEMORY %s %s setup %.3f macro clock %.3f capture clock %.3f at %s, inputs setup %.3f hold %.3f, read hold %.3f required %.3f capture clock %.3f" \
            $mode $wrapper \
            [get_property $path slack] [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise] \
            [get_property $capture arrival_max_rise] [get_full_name [get_property $path endpoint]] \
            [get_property [lindex $writes 0] slack] [get_property [lindex $holds 0] slack] \
            [get_property $read_hold slack] [get_property $read_hold required] [get_property $hold_capture arrival_min_rise]]
    }
}
