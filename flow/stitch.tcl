source flow/settings.tcl
source flow/open.tcl
open_stage 6_place

set db [ord::get_db]
set clock_ports {clk ring_clk}
set reset_ports {rst_n ring_rst_n}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {none {}}
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind what
        if {$kind eq "port"} { return $what }
        if {$kind ne "pin"} { return "" }
        set inst [$what getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate_master} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A synchronizer's first stage samples an asynchronous reset port or a flop of the other clock.
proc data_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        lassign [driver_of $net] kind what
        if {$kind eq "port"} { return [list port $what] }
        if {$kind ne "pin"} { return {} }
        set inst [$what getInst]
        if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return [list inst $inst]
        }
    }
    return {}
}

# scan flops by clock
set flops {}
set domain_of {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {$source ni $clock_ports} {
        error "stitch: no clock port found behind [$inst getName]"
    }
    dict lappend flops $source $inst
    dict set domain_of $inst $source
}

set first_stages {}
foreach inst [dict keys $domain_of] {
    lassign [data_source [[$inst findITerm D] getNet]] kind what
    if {$kind eq "port" && $what in $reset_ports} {
        dict set first_stages $inst 1
    } elseif {$kind eq "inst" && [dict exists $domain_of $what] && [dict get $domain_of $what] ne [dict get $domain_of $inst]} {
        dict set first_stages $inst 1
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains are vertical strips of equal length from west to east. Each runs north up the west half of
# its strip and back south down the east half, so that it starts and ends near the scan pins.
set core_flops [dict get $flops clk]
set ring_flops [expr {[dict exists $flops ring_clk] ? [dict get $flops ring_clk] : {}}]
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
set by_x [lsort -integer -index 1 [lmap inst $core_flops {list $inst [lindex [centre $inst] 0]}]]

# The ring flops sit under the north pin gap, so they join the chain of the strip that holds them.
set ring_x 0
foreach inst $ring_flops {
    set ring_x [expr {$ring_x + [lindex [centre $inst] 0]}]
}
set ring_x [expr {[llength $ring_flops] ? $ring_x / [llength $ring_flops] : 0}]

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}
set ring_chain -1
if {[llength $ring_flops]} {
    set position 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        incr position [lindex $lengths $chain]
        set last [expr {min($position, [llength $by_x]) - 1}]
        if {$position >= [llength $by_x] || [lindex $by_x $last 1] >= $ring_x} break
    }
    set ring_chain $chain
    lset lengths $ring_chain [expr {[lindex $lengths $ring_chain] - [llength $ring_flops]}]
}

set position 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set upper [expr {$position + [lindex $lengths $chain] - 1}]
    set strip [lmap item [lrange $by_x $position $upper] {lindex $item 0}]
    set position [expr {$upper + 1}]
    set middle [lindex [centre [lindex $strip [expr {[llength $strip] / 2}]]] 0]
    set west {}
    set east {}
    foreach inst $strip {
        lassign [centre $inst] x y
        if {$x < $middle} { lappend west [list $inst $y] } else { lappend east [list $inst $y] }
    }
    set order [concat [lmap item [lsort -integer -index 1 $west] {lindex $item 0}] \
                      [lmap item [lsort -integer -decreasing -index 1 $east] {lindex $item 0}]]
    dict set chains $chain $order
}

proc q_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName].scan_q"]
        $pin connect $net
    }
    return $net
}

proc connect_input {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# Shifting ends on a synchronizer's second stage or a plain flop, never on a first stage.
proc settle_tail {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![dict exists $::first_stages [lindex $order $index]]} break
    }
    if {$index < 0} {
        error "stitch: a chain holds only synchronizer first stages"
    }
    set last [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $last]]
}

# The ring flops shift behind a lockup latch that is open while the core clock is low, so their
# capture edge sees the core flop's data half a period late.
if {$ring_chain >= 0} {
    set core_part [dict get $chains $ring_chain]
    set last_core [lindex $core_part end]
    set ring_by_y [lmap inst $ring_flops {list $inst [lindex [centre $inst] 1]}]
    set ring_order [settle_tail [lmap item [lsort -integer -decreasing -index 1 $ring_by_y] {lindex $item 0}]]

    set lockup [odb::dbInst_create [block] [$db findMaster $lockup_master] scan_lockup]
    set tie [odb::dbInst_create [block] [$db findMaster $tie_high_master] scan_lockup_tie]
    set tie_net [odb::dbNet_create [block] scan_lockup_reset_n]
    [$tie findITerm L_HI] connect $tie_net
    [$lockup findITerm RESET_B] connect $tie_net
    [$lockup findITerm D] connect [q_net $last_core]
    [$lockup findITerm GATE_N] connect [[$last_core findITerm CLK] getNet]
    set lockup_net [odb::dbNet_create [block] scan_lockup_q]
    [$lockup findITerm Q] connect $lockup_net
    set x [[$last_core getBBox] xMin]
    set y [[$last_core getBBox] yMin]
    foreach cell [list $lockup $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    dict set chains $ring_chain [concat $core_part $ring_order]
    dict set lockups $ring_chain [list [lindex $ring_order 0] $lockup_net]
}

# stitch
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain != $ring_chain} {
        dict set chains $chain [settle_tail [dict get $chains $chain]]
    }
    set order [dict get $chains $chain]
    set previous [[[block] findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
        if {[info exists lockups] && [dict exists $lockups $chain] && [lindex [dict get $lockups $chain] 0] eq $inst} {
            set previous [lindex [dict get $lockups $chain] 1]
        }
        connect_input $inst SCD $previous
        set previous [q_net $inst]
    }

    # The RTL ties each scan output low, so the port is moved from the tie to the chain's last flop.
    set port [[block] findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    puts [format "stitch: chain %d holds %d flops%s" $chain [llength $order] \
        [expr {$chain == $ring_chain ? ", the last [llength $ring_flops] on ring_clk behind the lockup latch" : ""}]]
}

set handle [open $build_dir/chains.txt w]
dict for {chain order} $chains {
    puts $handle "$chain [llength $order] [join [lmap inst $order {$inst getName}] { }]"
}
close $handle

global_connect
detailed_placement
check_placement

save_stage 7_stitch

write_def $build_dir/placed.def
write_verilog $build_dir/placed.v
