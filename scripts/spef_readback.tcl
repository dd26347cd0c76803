source flow/settings.tcl
source flow/open.tcl
set side $::env(READBACK_SIDE)
set mode $::env(READBACK_MODE)
set corner $::env(READBACK_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set view [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $design}]
set out_dir $handoff_dir/readback
file mkdir $out_dir
set_thread_count $threads

# corner views
# The typical corner is read as the power script reads it: the platform's cell Liberty and the kit's
# memory Liberty, against the nominal parasitics.
set typical_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $sram_masters {
    lappend typical_libs [view_of lib ${master}_typ_1p20V_25C.lib]
}
set flow_spef [dict get {slow final_slow fast final_fast typical final_nominal} $corner]

# The routed side times the block from its database and the flow's own extraction. The netlist side
# starts from the hand-off netlist and SPEF alone, as the chip's timing does.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
if {$side eq "routed"} {
    read_db $build_dir/11_final.odb
} elseif {$side eq "netlist"} {
    read_physical_libraries
    read_verilog $handoff_dir/$view.v
    link_design $design
} else {
    error "spef readback: side $side is neither routed nor netlist"
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef [expr {$side eq "routed" ? "$build_dir/$flow_spef.spef" : "$handoff_dir/${view}_$corner.spef"}]
set ::clock_tree_built 1
read_sdc $handoff_dir/${view}_$mode.sdc
set_propagated_clock [get_clocks {clk ring_clk}]

# neighbours' clocks
# Both sides take the mean clock arrival of the routed side, so that a difference in the netlist
# side's tree shows in its slacks and is not taken into its port delays too.
set latency_file $out_dir/spef_latency_${mode}_$corner.txt
if {$side eq "routed"} {
    source /opt/signoff/sdc.tcl
    set handle [open $latency_file w]
    foreach clock {clk ring_clk} {
        puts $handle "$clock [mean_clock_arrival $clock]"
    }
    close $handle
}
set handle [open $latency_file]
foreach {clock latency} [read $handle] {
    set_clock_latency $latency [get_clocks ${clock}_io]
}
close $handle

proc worst {check ends} {
    set delay [dict get {setup max hold min} $check]
    set paths [find_timing_paths {*}$ends -path_delay $delay -sort_by_slack -group_path_count 1]
    set found {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$found eq "" || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    return [expr {$found eq "" ? "none" : [join $found { }]}]
}

# annotation, then the worst paths of the design and of one port on each interface
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counts {}
foreach kind {unannotated {partially unannotated}} {
    if {![regexp "Found (\\d+) $kind drivers" $annotation -> count]} {
        error "spef readback: no count of $kind drivers in the annotation report"
    }
    lappend counts $count
}
set unannotated [lrange [split [string trim $annotation] \n] 1 [lindex $counts 0]]

set handle [open $out_dir/spef_${side}_${mode}_$corner.txt w]
puts $handle "parasitics unannotated [lindex $counts 0] [join [lmap pin $unannotated {string trim $pin}] { }]"
puts $handle "parasitics partial [lindex $counts 1]"
foreach check {setup hold} {
    puts $handle "design $check [worst $check {}]"
}
foreach port {s_axis_tdata[0] period_strobe m_axis_tready ring_in scan_in[0]} {
    foreach check {setup hold} {
        puts $handle "$port $check [worst $check [list -from [get_ports $port]]]"
    }
}
foreach port {m_axis_tdata[63] ring_out status[0] irq scan_out[0]} {
    foreach check {setup hold} {
        puts $handle "$port $check [worst $check [list -to [get_ports $port]]]"
    }
}
close $handle
puts "spef readback: $side $mode $corner, [lindex $counts 0] drivers without parasitics"
