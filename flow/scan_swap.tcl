source flow/settings.tcl
source flow/open.tcl
open_stage 3_pins

set scan_enable [[[block] findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan swap: the port scan_en drives no net"
}

# Every sequential master must be known here, so that no flop is left out of the chains.
set known [concat [dict keys $scan_map] $scan_masters [list $clock_gate_master $lockup_master]]
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?df|dl|s?lgcp)} $master] && $master ni $known} {
        error "scan swap: no scan equivalent for [$inst getName] ($master)"
    }
}

# flops to scan flops
# The scan flop has two more pins, which swapMaster refuses, so each flop is rebuilt under its own name.
proc rebuild_as {inst master} {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    $inst rename "${name}.swapped"
    set scan_flop [odb::dbInst_create [block] $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    return $scan_flop
}

set swapped 0
set db [ord::get_db]
foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_map $name]} continue
    rebuild_as $inst [$db findMaster [dict get $scan_map $name]]
    incr swapped
}

# Scan enable on every scan flop and every clock gate. Synthesis ties the test enable of the gates it
# infers low, which would stop shift behind them. The scan data input holds the flop's own data
# until the chains are stitched after placement.
set enables 0
set old_ties {}
foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $scan_masters && $name ne $clock_gate_master} continue
    set enable_pin [$inst findITerm SCE]
    set old [$enable_pin getNet]
    if {$old ne "NULL" && $old ne $scan_enable} {
        lappend old_ties $old
    }
    $enable_pin disconnect
    $enable_pin connect $scan_enable
    incr enables
    if {$name in $scan_masters} {
        set scan_data [$inst findITerm SCD]
        set data_net [[$inst findITerm D] getNet]
        $scan_data disconnect
        $scan_data connect $data_net
    }
}

# tie cells left without loads
set removed 0
foreach net [lsort -unique $old_ties] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach driver $drivers {
            odb::dbInst_destroy $driver
            incr removed
        }
        odb::dbNet_destroy $net
    }
}

puts "scan swap: $swapped flops swapped, $enables scan enables connected, $removed tie cells removed"
save_stage 4_scan_swap
write_def $build_dir/scan_swap.def
