# Metal fill of the block on Metal1 to Metal5 and TopMetal1, inside the core; TopMetal2 is the chip's.
# The shapes and spaces of flow/eco_fill.json lie within the kit's fill rules (MFil and TM1Fil): 2 to
# 5 um shapes 0.6 um apart and 0.42 um from other metal on Metal2 to Metal5, where the platform's
# 1.2 um and 1.0 um left every 800 um window under the 25% that the kit asks. The platform's Metal1
# shape does not fit between the rails of a row, so Metal1 keeps to the cells' own metal.
proc add_metal_fill {} {
    set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
    density_fill -rules flow/eco_fill.json
    clear_fill_near_clocks
    set counts {}
    foreach fill [[ord::get_db_block] getFills] {
        dict incr counts [[$fill getTechLayer] getName]
    }
    foreach layer $fill_layers {
        set count [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]
        puts "fill: $count shapes on $layer"
    }
    if {![dict size $counts]} {
        error "fill: no fill on any layer"
    }
    dict for {layer count} $counts {
        if {$layer ni $fill_layers} {
            error "fill: $count shapes on $layer, which is left to the chip"
        }
    }
}

# Fill beside a clock wire, or over or under it, slowed the clock tree by 60 ps and took the clk
# insertion over its budget, so fill keeps $::eco_clock_fill_space from clock wires on their own layer
# and off their footprint on the layers next to it.
proc clear_fill_near_clocks {} {
    set block [ord::get_db_block]
    set space [expr {round($::eco_clock_fill_space * [$block getDbUnitsPerMicron])}]
    set step 20000
    set bins {}
    set itr [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWireShapeItr_begin $itr $wire
        while {[odb::dbWireShapeItr_next $itr $shape]} {
            # The vias and the Metal2 stubs down to the sinks are short and many, and keeping fill off
            # them emptied Metal2 under its windowed minimum.
            if {[$shape isVia]} continue
            set layers [list [[$shape getTechLayer] getName]]
            if {$layers ni $::clock_layers_filled_apart} continue
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            foreach layer $layers {
                set index [[[$block getTech] findLayer $layer] getRoutingLevel]
                foreach {level grow} [list $index $space [expr {$index + 1}] 0] {
                    lassign $box x0 y0 x1 y1
                    set grown [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
                    for {set i [expr {[lindex $grown 0] / $step}]} {$i <= [lindex $grown 2] / $step} {incr i} {
                        for {set j [expr {[lindex $grown 1] / $step}]} {$j <= [lindex $grown 3] / $step} {incr j} {
                            dict lappend bins "$level,$i,$j" $grown
                        }
                    }
                }
            }
        }
    }
    set removed 0
    foreach fill [$block getFills] {
        set level [[$fill getTechLayer] getRoutingLevel]
        set rect [$fill getRect]
        set fx0 [$rect xMin]
        set fy0 [$rect yMin]
        set fx1 [$rect xMax]
        set fy1 [$rect yMax]
        set hit 0
        for {set i [expr {$fx0 / $step}]} {$i <= $fx1 / $step && !$hit} {incr i} {
            for {set j [expr {$fy0 / $step}]} {$j <= $fy1 / $step && !$hit} {incr j} {
                if {![dict exists $bins "$level,$i,$j"]} continue
                foreach box [dict get $bins "$level,$i,$j"] {
                    lassign $box x0 y0 x1 y1
                    if {$fx0 < $x1 && $x0 < $fx1 && $fy0 < $y1 && $y0 < $fy1} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {$hit} {
            odb::dbFill_destroy $fill
            incr removed
        }
    }
    puts "fill: $removed shapes taken out beside, over or under clock wires"
}
