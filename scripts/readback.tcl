source flow/settings.tcl
set side $::env(READBACK_SIDE)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set view [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $design}]
set out_dir $handoff_dir/readback
file mkdir $out_dir
set_thread_count $threads

# The block is timed from its routed database and the top from the views alone, one corner each.
# "own" times the block with the constraints it was signed off with, for comparison.
if {$side in {block own}} {
    read_db $build_dir/11_final.odb
    foreach lib [set ${corner}_libs] {
        read_liberty $lib
    }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    read_spef $build_dir/final_$corner.spef
    set ::clock_tree_built 1
    read_sdc [expr {$side eq "own" ? "constraints/$mode.sdc" : "$handoff_dir/${view}_$mode.sdc"}]
    set_propagated_clock [get_clocks {clk ring_clk}]
} elseif {$side eq "top"} {
    read_lef $tech_lef
    read_lef $handoff_dir/$view.lef
    # cells, for the driving cell of the constraints
    read_liberty [lindex [set ${corner}_libs] 0]
    read_liberty $handoff_dir/${view}_$corner.lib

    # scratch top: one copy with every port wired straight to the top's
    set signals {}
    set directions {}
    set bits {}
    foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        lappend signals $name
        if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
            dict lappend bits $name $bit
        }
        dict set directions $name [string tolower [$mterm getIoType]]
    }
    set declarations {}
    set connections {}
    dict for {name direction} $directions {
        set range ""
        if {[dict exists $bits $name]} {
            set indices [dict get $bits $name]
            set high [tcl::mathfunc::max {*}$indices]
            set low [tcl::mathfunc::min {*}$indices]
            if {[llength [lsort -unique $indices]] != $high - $low + 1} {
                error "readback: bus $name of $design has gaps between bits $low and $high"
            }
            set range "\[$high:$low\] "
        }
        lappend declarations "  $direction $range$name;"
        lappend connections "    .$name\($name\)"
    }
    set handle [open $out_dir/readback_top.v w]
    puts $handle "module readback_top ([join [dict keys $directions] {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $design u_$design (\n[join $connections ,\n]\n  );"
    puts $handle "endmodule"
    close $handle
    read_verilog $out_dir/readback_top.v
    link_design readback_top

    # A pin left open (a bus declared too narrow leaves its upper bits open) is not timed, and the top
    # then reads better than the block. Every signal pin must be on the top's port of the same name.
    set nets {}
    foreach pin [get_pins -of_objects [get_cells u_$design]] {
        if {![catch {get_full_name [get_nets -of_objects $pin]} net]} {
            dict set nets [string range [get_full_name $pin] [string length u_$design/] end] $net
        }
    }
    set unwired [lmap name $signals {
        if {[dict exists $nets $name] && [dict get $nets $name] eq $name} continue
        set name
    }]
    if {[llength $unwired]} {
        error "readback: [llength $unwired] of [llength $signals] pins of u_$design are not on the top's port of their name, first [lrange $unwired 0 3]"
    }
    puts "readback: [llength $signals] pins of u_$design on the top's ports"

    read_sdc $handoff_dir/${view}_$mode.sdc
    set_propagated_clock [get_clocks {clk ring_clk}]
} else {
    error "readback: side $side is none of block, own and top"
}

# neighbours' clocks
# Both sessions give the virtual clocks the block's mean clock arrival at this corner, which is what
# the chip's tree is balanced to. The block session measures it and the top session reads it back.
set latency_file $out_dir/latency_${mode}_$corner.txt
if {$side eq "block"} {
    source /opt/signoff/sdc.tcl
    set handle [open $latency_file w]
    foreach clock {clk ring_clk} {
        puts $handle "$clock [mean_clock_arrival $clock]"
    }
    close $handle
}
if {$side ne "own"} {
    set handle [open $latency_file]
    foreach {clock latency} [read $handle] {
        set_clock_latency $latency [get_clocks ${clock}_io]
        puts "readback: ${clock}_io latency $latency"
    }
    close $handle
}

# worst path of each port group
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk}} {
        lappend data_inputs $port
    }
}
# Paths between the two clocks are left out. They are bounded by delays that ignore clock latency,
# which a model cannot do, since its arcs hold the block's tree.
set groups [list \
    inputs_clk clk [list -from $data_inputs -to [get_clocks clk]] \
    inputs_ring_clk ring_clk [list -from $data_inputs -to [get_clocks ring_clk]] \
    outputs_clk clk [list -from [get_clocks clk] -to [all_outputs]] \
    outputs_ring_clk ring_clk [list -from [get_clocks ring_clk] -to [all_outputs]]]

set handle [open $out_dir/${side}_${mode}_$corner.txt w]
foreach {group domain ends} $groups {
    foreach {check delay} {setup max hold min} {
        set worst {}
        foreach path [find_timing_paths {*}$ends -path_delay $delay -group_path_count 2000 -endpoint_path_count 20 -sort_by_slack] {
            set clocks {}
            foreach end {startpoint_clock endpoint_clock} {
                set clock [get_property $path $end]
                lappend clocks [expr {$clock eq "" ? "none" : [get_full_name $clock]}]
            }
            if {[lsearch -not -inline -regexp $clocks "^${domain}(_io)?\$"] ne ""} continue
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
        if {$worst eq ""} {
            set worst none
        }
        puts $handle "$group $check [join $worst { }]"
        puts "readback: $group $check [join $worst { }]"
    }
}
close $handle
