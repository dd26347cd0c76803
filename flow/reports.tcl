proc worst_slack {corner side} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Early and late arrival of the rising clock edge at a pin, as report_arrival prints them.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock edge reaches $pin"
    }
    return [list $early $late]
}

# Mean arrival of the rising edge at the clock's registers.
proc mean_arrival {clock corner} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"] {
        lassign [clock_arrival $pin $corner] early late
        set total [expr {$total + ($early + $late) / 2}]
        incr count
    }
    return [expr {$total / $count}]
}

# The capture registers of each memory take its read data, so its clock pin must not arrive later
# than theirs at either corner.
proc check_memory_clocks {} {
    set handle [open $::build_dir/memory_clocks.rpt w]
    set late_memories {}
    dict for {wrapper inst} [sram_instances] {
        set clock_pin [get_pins [$inst getName]/A_CLK]
        set captures [get_pins -quiet "$wrapper.rdata*/CLK"]
        if {![llength $captures]} {
            error "memory clocks: no capture register found for $wrapper"
        }
        foreach corner {slow fast} {
            lassign [clock_arrival $clock_pin $corner] - memory_late
            set first ""
            foreach pin $captures {
                lassign [clock_arrival $pin $corner] early -
                if {$first eq "" || $early < $first} { set first $early }
            }
            set lead [expr {$first - $memory_late}]
            puts $handle [format "%-14s %-4s memory %.3f  first capture %.3f  lead %+.3f ns" $wrapper $corner $memory_late $first $lead]
            if {$lead < 0} { lappend late_memories "$wrapper at $corner" }
        }
    }
    close $handle
    if {[llength $late_memories]} {
        error "memory clocks: the clock reaches [join $late_memories {, }] after its capture registers"
    }
}

# scan_en must reach every scan flop and clock gate through a buffer tree within the fanout limit.
proc check_scan_enable_tree {} {
    set nets [list [[[block] findBTerm scan_en] getNet]]
    set buffers 0
    set widest 0
    set sinks 0
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                incr buffers
                lappend nets [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
                incr sinks
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set enables 0
    foreach inst [[block] getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        if {[[$inst getMaster] getName] in [concat $::scan_masters [list $::clock_gate_master]]} { incr enables }
    }
    puts "scan enable tree: $buffers buffers and inverters, $sinks of $enables enable pins, widest net $widest loads"
    if {$sinks != $enables} {
        error "scan enable tree: [expr {$enables - $sinks}] scan flops and clock gates are not on the scan_en tree"
    }
    if {$widest > $::clock_fanout} {
        error "scan enable tree: a net of the scan_en tree drives $widest loads"
    }
}

proc report_stage_timing {stage} {
    set file $::build_dir/${stage}_timing.rpt
    set handle [open $file w]
    set summary {}
    foreach corner {slow fast} {
        lappend summary [format "setup_%s %.3f" $corner [worst_slack $corner max]]
        lappend summary [format "hold_%s %.3f" $corner [worst_slack $corner min]]
    }
    puts $handle [join $summary \n]
    with_output_to_variable setup_tns {report_tns -max -digits 3}
    with_output_to_variable hold_tns {report_tns -min -digits 3}
    puts $handle "setup_tns [lindex $setup_tns end]"
    puts $handle "hold_tns [lindex $hold_tns end]"
    close $handle
    report_clock_latency -digits 3 >> $file
    report_checks -path_delay max -scenes slow -group_path_count 10 -format end -digits 3 >> $file
    report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout capacitance slew} -digits 3 >> $file
    report_checks -path_delay min -scenes slow -group_path_count 5 -format end -digits 3 >> $file
    report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 3 >> $file

    # hold into the memory inputs at both corners
    set memory_file $::build_dir/${stage}_memory_hold.rpt
    close [open $memory_file w]
    set memory_inputs [get_pins -quiet -filter "direction == input" {u_*.u_sram/A_DIN* u_*.u_sram/A_ADDR* u_*.u_sram/A_WEN u_*.u_sram/A_MEN u_*.u_sram/A_REN}]
    foreach corner {slow fast} {
        report_checks -path_delay min -scenes $corner -to $memory_inputs -group_path_count 12 -format end -digits 3 \
            >> $memory_file
    }
    puts "$stage: [join $summary {, }]"
}

# Registers on port paths against the mean arrival of their clock, at the slow corner.
proc report_port_registers {stage} {
    set quiet_ports {scan_en test_mode rst_n ring_rst_n}
    set handle [open $::build_dir/${stage}_port_registers.rpt w]
    foreach clock {clk ring_clk} {
        set arrivals {}
        foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"] {
            lassign [clock_arrival $pin slow] early late
            dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
        }
        set values [dict values $arrivals]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set at_ports {}
        foreach port [get_ports *] {
            if {[get_name $port] in $quiet_ports || [get_name $port] in {clk ring_clk}} continue
            set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
            foreach path [find_timing_paths $side $port -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1] {
                set point [expr {$side eq "-from" ? [$path endpoint] : [$path startpoint]}]
                set name [get_full_name $point]
                regsub {/[A-Z_]+$} $name /CLK name
                if {[dict exists $arrivals $name]} {
                    dict set at_ports $name [expr {abs([dict get $arrivals $name] - $mean)}]
                }
            }
        }
        set worst 0.0
        set worst_pin none
        dict for {name offset} $at_ports {
            if {$offset > $worst} { set worst $offset; set worst_pin $name }
        }
        puts $handle [format "%-8s mean %.3f ns over %d registers, %d port registers, worst %.3f ns off at %s" \
            $clock $mean [llength $values] [dict size $at_ports] $worst $worst_pin]
    }
    close $handle
    puts "$stage: [string map {\n {; }} [string trim [read [set file [open $::build_dir/${stage}_port_registers.rpt]]]]]"
    close $file
}

proc is_buffer {iterm} {
    return [regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [[[$iterm getInst] getMaster] getName]]
}

# Each port other than a clock meets buffers, inverters or delay cells alone.
proc check_port_buffers {} {
    set bare {}
    foreach bterm [[block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk ring_clk}} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {![is_buffer $iterm]} {
                lappend bare [$bterm getName]
                break
            }
        }
    }
    if {[llength $bare]} {
        error "port buffers: [llength $bare] ports meet logic directly, such as [lrange $bare 0 4]"
    }
}
