# Metal fill of the block on Metal1 to Metal5 and TopMetal1, inside the core. TopMetal2 is left to
# the chip. The first pass lays the shapes of fill.json, largest first, and density_fill pairs the
# n-th width of a layer with its n-th height, so every shape is listed in full.
set fill_rules flow/fill.json
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# density_fill adds to the fill that is there and keeps space_to_non_fill from it, so the second
# pass puts single squares of the kit's least width and space into what the first pass and the
# clock keep-off left open. TopMetal1 has no shape that small.
set fill_gap_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set fill_gap_size 1.0
set fill_gap_space 0.42

# least side, largest side and least space between fill shapes, in um (MFil.a1, a2 and b, TM1Fil.a,
# a1 and b)
set fill_limits {
    Metal1    {1.0 5.0 0.42}
    Metal2    {1.0 5.0 0.42}
    Metal3    {1.0 5.0 0.42}
    Metal4    {1.0 5.0 0.42}
    Metal5    {1.0 5.0 0.42}
    TopMetal1 {5.0 10.0 3.0}
}

# Fill beside a clock wire, or over it, slows the clock tree: at the kit's minimums with no keep-off
# the clk insertion of release 1.2 rose by 62 ps, with this keep-off by 18 ps. Fill therefore keeps
# this far from clock wires on their own layer, in um, and off their footprint on the layer above.
# The vias and the Metal2 stubs down to the sinks are left out, since keeping fill off them costs
# Metal2 density and gained no insertion.
set clock_fill_space 1.0
set clock_fill_layers {Metal3 Metal4 Metal5}

proc gap_rules {} {
    set handle [open $::fill_rules]
    set text [read $handle]
    close $handle
    set size $::fill_gap_size
    set entries {}
    foreach layer $::fill_gap_layers {
        if {![regexp "\"$layer\" : \\{\[^{}\]*\\{\[^{}\]*\\}\\s*\\}" $text entry]} {
            error "fill: $::fill_rules has no rule for $layer"
        }
        set count [regsub {"width": \[[^]]*\], "height": \[[^]]*\], "space_to_fill": [0-9.]+} $entry \
            "\"width\": \[$size\], \"height\": \[$size\], \"space_to_fill\": $::fill_gap_space" entry]
        if {$count != 1} {
            error "fill: the rule of $layer in $::fill_rules lists no shapes"
        }
        lappend entries "        $entry"
    }
    set path $::build_dir/fill_gap.json
    set handle [open $path w]
    puts $handle "{\n    \"layers\" : {\n[join $entries ,\n]\n    }\n}"
    close $handle
    return $path
}

# Boxes that fill must not overlap, binned by routing level and 20 um square.
proc clock_keepoff {} {
    set block [ord::get_db_block]
    set space [expr {round($::clock_fill_space * [$block getDbUnitsPerMicron])}]
    set levels {}
    foreach layer $::clock_fill_layers {
        lappend levels [[[$block getTech] findLayer $layer] getRoutingLevel]
    }
    set bins {}
    set wires 0
    set itr [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr wires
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
    if {!$wires} {
        error "fill: no routed clock net, so the clock keep-off would be empty"
    }
    puts "fill: keep-off around the wires of $wires clock nets"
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
        set rect [$fill getRect]
        if {[in_keepoff $bins [$layer getRoutingLevel] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]} {
            odb::dbFill_destroy $fill
            incr removed
        }
    }
    puts "fill: $removed shapes taken out beside or over clock wires"
}

proc fill_rects {} {
    set rects {}
    foreach fill [[ord::get_db_block] getFills] {
        set rect [$fill getRect]
        dict lappend rects [[$fill getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $rects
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

# The router's own check sees fill, so a fill shape that shorts or crowds a wire shows as a violation
# that the routed layout did not have.
proc router_violations {name} {
    set report $::build_dir/${name}_drc.rpt
    drt::check_drc -output_file $report
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

proc check_fill {bins violations_before} {
    set block [ord::get_db_block]
    set tech [$block getTech]
    set units [$block getDbUnitsPerMicron]
    set grid [$tech getManufacturingGrid]
    set core [$block getCoreArea]
    set rects [fill_rects]
    set faults {}

    foreach layer $::fill_layers {
        set count [expr {[dict exists $rects $layer] ? [llength [dict get $rects $layer]] : 0}]
        puts "fill: $count shapes on $layer"
        if {!$count} {
            lappend faults "no fill on $layer"
        }
    }
    dict for {layer list} $rects {
        if {$layer ni $::fill_layers} {
            lappend faults "[llength $list] shapes on $layer, which is left to the chip"
        }
    }

    foreach layer $::fill_layers {
        if {![dict exists $rects $layer]} continue
        lassign [dict get $::fill_limits $layer] least largest space
        set smallest [expr {round($least * $units)}]
        set largest [expr {round($largest * $units)}]
        set level [[$tech findLayer $layer] getRoutingLevel]
        set shapes {}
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
            if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
                dict lappend shapes outside $rect
            }
            if {[in_keepoff $bins $level $rect]} {
                dict lappend shapes keepoff $rect
            }
        }
        dict for {kind list} $shapes {
            set text [dict get [list size "outside the kit's sizes of $least to [lindex [dict get $::fill_limits $layer] 1] um" \
                grid "off the manufacturing grid" outside "outside the core" keepoff "in the keep-off of clock wires"] $kind]
            lappend faults "[llength $list] shapes on $layer $text, such as [lindex $list 0]"
        }
        set close [close_fill [dict get $rects $layer] [expr {round($space * $units)}]]
        if {[llength $close]} {
            lappend faults "[lindex $close 0] pairs of shapes on $layer closer than $space um, such as [lrange $close 1 end]"
        }
    }

    set violations [router_violations fill_after]
    puts "fill: $violations router violations with the fill, $violations_before without"
    if {$violations > $violations_before} {
        lappend faults "[expr {$violations - $violations_before}] router violations more with the fill than without,\
            listed in $::build_dir/fill_after_drc.rpt"
    }

    if {[llength $faults]} {
        error "fill: [join $faults {; }]"
    }
}

# fill
set violations_before [router_violations fill_before]
set clock_keepoff_bins [clock_keepoff]
density_fill -rules $fill_rules
clear_fill $clock_keepoff_bins
density_fill -rules [gap_rules]
clear_fill $clock_keepoff_bins
check_fill $clock_keepoff_bins $violations_before
