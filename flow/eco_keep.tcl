# Repair in the ECO changes only what the change made: every net of release 1.0 that the logic
# stage left as it was is dont_touch while repair runs, and the other nets are held to a sharper slew,
# since their cells came from a synthesis that did not see their wires.
proc keep_old_nets {} {
    set handle [open $::env(ECO_KEPT_NETS)]
    set kept {}
    foreach name [split [read $handle] \n] {
        if {$name ne "" && [[block] findNet $name] ne "NULL"} {
            lappend kept [[block] findNet $name]
        }
    }
    close $handle
    foreach net $kept {
        $net setDoNotTouch 1
    }
    set_max_transition $::eco_max_slew [current_design]
    return $kept
}

proc release_old_nets {kept} {
    foreach net $kept {
        $net setDoNotTouch 0
    }
}
