# Release 1.2 changes the masks of Metal1 to Metal5 alone, so their fill is made anew. TopMetal1 and
# TopVia1 keep the masks of release 1.1, and the fill of TopMetal1 must stay exactly as it is.
set respin_kept_fill_layers {TopMetal1}

proc refill_metal {} {
    set block [ord::get_db_block]
    set kept [fill_rects $::respin_kept_fill_layers]

    set removed 0
    foreach fill [$block getFills] {
        if {[[$fill getTechLayer] getName] in $::respin_fill_layers} {
            odb::dbFill_destroy $fill
            incr removed
        }
    }
    puts "fill: $removed shapes of release 1.1 removed from [join $::respin_fill_layers {, }]"

    # density_fill adds to the fill that is there and keeps space_to_non_fill from it, so the second
    # pass puts single squares into what the first pass and the clock keep-off left open.
    set keepoff [clock_keepoff]
    density_fill -rules $::respin_fill_rules
    clear_fill $keepoff
    density_fill -rules [gap_rules]
    clear_fill $keepoff

    check_refill $kept $keepoff
}

# First pass, largest shapes first, within MFil.a1, MFil.a2 and MFil.b. density_fill pairs the n-th
# width with the n-th height and lays the long side along the layer's direction, so each shape is
# listed in full.
set respin_fill_rules flow/respin_fill.json

# second pass, single squares of the kit's least width and space (MFil.a1, MFil.b)
set respin_gap_size 1.0
set respin_gap_space 0.42

proc gap_rules {} {
    set handle [open $::respin_fill_rules]
    set text [read $handle]
    close $handle
    set size $::respin_gap_size
    set count [regsub -all {"width": \[[^]]*\], "height": \[[^]]*\], "space_to_fill": [0-9.]+} $text \
        "\"width\": \[$size\], \"height\": \[$size\], \"space_to_fill\": $::respin_gap_space" text]
    if {$count != [llength $::respin_fill_layers]} {
        error "fill: $::respin_fill_rules has shapes for $count layers, not [llength $::respin_fill_layers]"
    }
    set path $::build_dir/respin_gap_fill.json
    set handle [open $path w]
    puts -nonewline $handle $text
    close $handle
    return $path
}

# Fill beside a clock wire takes the clk insertion over its budget of 1.643 ns at the slow corner, so
# fill keeps this far from clock wires on their own layer, in um, and off their footprint on the
# layer above. The Metal2 stubs to the sinks are left out, as in release 1.1, because keeping fill
# off them costs Metal2 density and gained no insertion.
set respin_clock_fill_space 1.0
set respin_clock_fill_layers {Metal3 Metal4 Metal5}

# Boxes that fill must not overlap, binned by routing level and 20 um square.
proc clock_keepoff {} {
    set block [ord::get_db_block]
    set space [expr {round($::respin_clock_fill_space * [$block getDbUnitsPerMicron])}]
    set levels {}
    foreach layer $::respin_clock_fill_layers {
        lappend levels [[[$block getTech] findLayer $layer] getRoutingLevel]
    }
    set bins {}
    set itr [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWireShapeItr_begin $itr $wire
        while {[odb::dbWireShapeItr_next $itr $shape]} {
            if {[$shape isVia]} continue
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level ni $levels} continue
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            foreach {target grow} [list $level $space [expr {$level + 1}] 0] {
                lassign $box x0 y0 x1 y1
                add_to_bins bins $target [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]] 20000
            }
        }
    }
    return $bins
}

proc add_to_bins {name level box step} {
    upvar $name bins
    lassign $box x0 y0 x1 y1
    for {set i [expr {$x0 / $step}]} {$i <= $x1 / $step} {incr i} {
        for {set j [expr {$y0 / $step}]} {$j <= $y1 / $step} {incr j} {
            dict lappend bins "$level,$i,$j" $box
        }
    }
}

proc in_keepoff {bins level rect} {
    lassign $rect fx0 fy0 fx1 fy1
    for {set i [expr {$fx0 / 20000}]} {$i <= $fx1 / 20000} {incr i} {
        for {set j [expr {$fy0 / 20000}]} {$j <= $fy1 / 20000} {incr j} {
            if {![dict exists $bins "$level,$i,$j"]} continue
            foreach box [dict get $bins "$level,$i,$j"] {
                lassign $box x0 y0 x1 y1
                if {$fx0 < $x1 && $x0 < $fx1 && $fy0 < $y1 && $y0 < $fy1} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc clear_fill {bins} {
    set removed 0
    foreach fill [[ord::get_db_block] getFills] {
        set layer [$fill getTechLayer]
        if {[$layer getName] ni $::respin_fill_layers} continue
        set rect [$fill getRect]
        if {[in_keepoff $bins [$layer getRoutingLevel] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]} {
            odb::dbFill_destroy $fill
            incr removed
        }
    }
    puts "fill: $removed shapes taken out beside or over clock wires"
}

proc fill_rects {layers} {
    set rects {}
    foreach fill [[ord::get_db_block] getFills] {
        set layer [[$fill getTechLayer] getName]
        if {$layer ni $layers} continue
        set rect [$fill getRect]
        dict lappend rects $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $rects
}

# largest fill shape (MFil.a2)
set respin_fill_largest 5.0

proc check_refill {kept bins} {
    set block [ord::get_db_block]
    set tech [$block getTech]
    set units [$block getDbUnitsPerMicron]
    set smallest [expr {round($::respin_gap_size * $units)}]
    set largest [expr {round($::respin_fill_largest * $units)}]
    set space [expr {round($::respin_gap_space * $units)}]
    set grid [$tech getManufacturingGrid]
    set die [$block getDieArea]
    set faults {}

    set rects [fill_rects [concat $::respin_fill_layers $::respin_kept_fill_layers]]
    set counts {}
    foreach fill [$block getFills] {
        dict incr counts [[$fill getTechLayer] getName]
    }
    foreach layer [concat $::respin_fill_layers $::respin_kept_fill_layers] {
        set count [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]
        puts "fill: $count shapes on $layer"
        if {!$count} {
            lappend faults "no fill on $layer"
        }
    }
    dict for {layer count} $counts {
        if {$layer ni [concat $::respin_fill_layers $::respin_kept_fill_layers]} {
            lappend faults "$count shapes on $layer"
        }
    }

    foreach layer $::respin_kept_fill_layers {
        set before [expr {[dict exists $kept $layer] ? [lsort [dict get $kept $layer]] : {}}]
        set after [expr {[dict exists $rects $layer] ? [lsort [dict get $rects $layer]] : {}}]
        if {$before ne $after} {
            lappend faults "the fill of $layer changed ([llength $before] shapes before, [llength $after] after)"
        }
    }

    foreach layer $::respin_fill_layers {
        if {![dict exists $rects $layer]} continue
        set level [[$tech findLayer $layer] getRoutingLevel]
        set shapes {}
        set spaced {}
        foreach rect [dict get $rects $layer] {
            lassign $rect x0 y0 x1 y1
            set short [expr {min($x1 - $x0, $y1 - $y0)}]
            set long [expr {max($x1 - $x0, $y1 - $y0)}]
            if {$short < $smallest || $long > $largest} {
                dict lappend shapes size $rect
            }
            if {$x0 % $grid || $y0 % $grid || $x1 % $grid || $y1 % $grid} {
                dict lappend shapes grid $rect
            }
            if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
                dict lappend shapes outside $rect
            }
            if {[in_keepoff $bins $level $rect]} {
                dict lappend shapes keepoff $rect
            }
        }
        dict for {kind list} $shapes {
            set text [dict get {size "of a size outside the kit's 1 to 5 um" grid "off the manufacturing grid"
                outside "outside the die" keepoff "in the keep-off of clock wires"} $kind]
            lappend faults "[llength $list] shapes on $layer $text, such as [lindex $list 0]"
        }
        set close [close_fill [dict get $rects $layer] $space]
        if {[llength $close]} {
            lappend faults "[lindex $close 0] pairs of shapes on $layer closer than $::respin_gap_space um, such as [lrange $close 1 end]"
        }
    }

    if {[llength $faults]} {
        error "fill: [join $faults {; }]"
    }
}

# Pairs of shapes closer than space, as a count and one pair. Each shape goes into the 2.5 um
# bins that it touches when grown by half the space, so any close pair shares a bin.
proc close_fill {rects space} {
    set step 2500
    set half [expr {($space + 1) / 2}]
    set bins {}
    set index 0
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        for {set i [expr {($x0 - $half) / $step}]} {$i <= ($x1 + $half) / $step} {incr i} {
            for {set j [expr {($y0 - $half) / $step}]} {$j <= ($y1 + $half) / $step} {incr j} {
                dict lappend bins "$i,$j" $index
            }
        }
        incr index
    }
    set close {}
    dict for {key members} $bins {
        set size [llength $members]
        for {set a 0} {$a < $size - 1} {incr a} {
            lassign [lindex $rects [lindex $members $a]] ax0 ay0 ax1 ay1
            for {set b [expr {$a + 1}]} {$b < $size} {incr b} {
                lassign [lindex $rects [lindex $members $b]] bx0 by0 bx1 by1
                set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
                set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
                if {$dx * $dx + $dy * $dy < $space * $space} {
                    dict set close "[lindex $members $a],[lindex $members $b]" 1
                }
            }
        }
    }
    if {![dict size $close]} {
        return {}
    }
    lassign [split [lindex [dict keys $close] 0] ,] a b
    return [list [dict size $close] [lindex $rects $a] [lindex $rects $b]]
}
