source flow/settings.tcl
source flow/open.tcl
open_stage 7_stitch

# spare mix of one cluster: name, master, count
set spare_mix {
    inv   sg13g2_inv_1     2
    nand2 sg13g2_nand2_1   2
    nor2  sg13g2_nor2_1    2
    a21o  sg13g2_a21o_1    1
    o21ai sg13g2_o21ai_1   1
    xor2  sg13g2_xor2_1    1
    mux2  sg13g2_mux2_1    1
    buf   sg13g2_buf_2     1
    flop  sg13g2_sdfrbpq_1 2
}
set spare_columns 8
set spare_rows 6

set db [ord::get_db]
set dbu [[block] getDbUnitsPerMicron]

set cells_before 0
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} { incr cells_before }
    if {[string match spare_* [$inst getName]]} {
        error "spares: the database already holds spare cells, such as [$inst getName]"
    }
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "spares: [$inst getName] has no output"
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc cell_area {} {
    set total 0.0
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            set total [expr {$total + [master_area [$inst getMaster]]}]
        }
    }
    return $total
}

# keep-out: halos, the crossroad's partial blockage and the macros
set keep_out {}
foreach blockage [[block] getBlockages] {
    lappend keep_out [box_microns [$blockage getBBox]]
}
set macro_area 0.0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend keep_out [box_microns [$inst getBBox]]
        set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
    }
}
set core [box_microns [[block] getCoreArea]]
lassign $core core_llx core_lly core_urx core_ury
lassign [box_microns [[block] getDieArea]] die_llx die_lly die_urx die_ury

# The port buffers only go in with the clock tree, each in the row or column next to its pin, so
# their room is kept from the pins instead: each edge's pin span, widened by the margin and reaching
# this deep into the core, which covers the buffers of release 1.1 with 10 um around them.
set port_margin 10.0
set port_depth 15.0
set pin_spans {}
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [box_microns [$bterm getBBox]] x0 y0 x1 y1
    set edge [lindex [lsort -real -index 1 [list \
        [list west [expr {$x0 - $die_llx}]] [list east [expr {$die_urx - $x1}]] \
        [list south [expr {$y0 - $die_lly}]] [list north [expr {$die_ury - $y1}]]]] 0 0]
    if {[dict exists $pin_spans $edge]} {
        lassign [dict get $pin_spans $edge] ex0 ey0 ex1 ey1
        set x0 [expr {min($x0, $ex0)}]
        set y0 [expr {min($y0, $ey0)}]
        set x1 [expr {max($x1, $ex1)}]
        set y1 [expr {max($y1, $ey1)}]
    }
    dict set pin_spans $edge [list $x0 $y0 $x1 $y1]
}
dict for {edge box} $pin_spans {
    lassign $box x0 y0 x1 y1
    switch $edge {
        west  { set box [list $die_llx [expr {$y0 - $port_margin}] [expr {$core_llx + $port_depth}] [expr {$y1 + $port_margin}]] }
        east  { set box [list [expr {$core_urx - $port_depth}] [expr {$y0 - $port_margin}] $die_urx [expr {$y1 + $port_margin}]] }
        south { set box [list [expr {$x0 - $port_margin}] $die_lly [expr {$x1 + $port_margin}] [expr {$core_lly + $port_depth}]] }
        north { set box [list [expr {$x0 - $port_margin}] [expr {$core_ury - $port_depth}] [expr {$x1 + $port_margin}] $die_ury] }
    }
    lappend keep_out $box
    puts [format "spares: %s pins kept clear over (%.2f %.2f) to (%.2f %.2f)" $edge {*}$box]
}

# free stretches of each row, in sites
set site_width [microns [[[lindex [[block] getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
set rows {}
set row_area 0.0
foreach row [[block] getRows] {
    lassign [$row getOrigin] x y
    set x [microns $x]
    set y [microns $y]
    set row_area [expr {$row_area + [$row getSiteCount] * $site_width * $row_height}]
    lappend rows [list $x $y [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
set taken {}
proc take {row_y x0 x1} {
    dict lappend ::taken $row_y [list $x0 $x1]
}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    take $y0 $x0 $x1
}
foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    foreach row $rows {
        set row_y [lindex $row 1]
        if {$row_y + $row_height > $y0 && $row_y < $y1} {
            take $row_y $x0 $x1
        }
    }
}
set free {}
foreach row $rows {
    lassign $row row_x0 row_y row_x1 orient
    set used [expr {[dict exists $taken $row_y] ? [lsort -real -index 0 [dict get $taken $row_y]] : {}}]
    set start $row_x0
    set stretches {}
    foreach span [concat $used [list [list $row_x1 $row_x1]]] {
        lassign $span x0 x1
        set end [expr {min($x0, $row_x1)}]
        set first [expr {int(ceil(($start - $row_x0) / $site_width - 1e-6))}]
        set last [expr {int(floor(($end - $row_x0) / $site_width + 1e-6))}]
        if {$last > $first} {
            lappend stretches [list $first $last]
        }
        set start [expr {max($start, $x1)}]
    }
    lappend free [list $row_x0 $row_y $orient $stretches]
}

# Nearest free sites to a point for a cell of the given width in sites: the row index, the first site
# and the distance of the cell's centre from the point, or nothing when no row has room.
proc nearest_room {free x y sites} {
    set best {}
    set best_cost 1e30
    set index 0
    foreach row $free {
        lassign $row row_x0 row_y orient stretches
        set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
        if {$dy < $best_cost} {
            set wanted [expr {int(round(($x - $row_x0) / $::site_width - $sites / 2.0))}]
            foreach stretch $stretches {
                lassign $stretch first last
                if {$last - $first < $sites} continue
                set site [expr {max($first, min($wanted, $last - $sites))}]
                set cost [expr {abs($row_x0 + ($site + $sites / 2.0) * $::site_width - $x) + $dy}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $index $site $cost]
                }
            }
        }
        incr index
    }
    return $best
}

proc occupy {free index site sites} {
    lassign [lindex $free $index] row_x0 row_y orient stretches
    set kept {}
    foreach stretch $stretches {
        lassign $stretch first last
        if {$site >= $first && $site + $sites <= $last} {
            if {$site > $first} { lappend kept [list $first $site] }
            if {$last > $site + $sites} { lappend kept [list [expr {$site + $sites}] $last] }
        } else {
            lappend kept $stretch
        }
    }
    lset free $index [list $row_x0 $row_y $orient $kept]
    return $free
}

proc blocked {x y} {
    foreach box $::keep_out {
        if {[inside $x $y $box]} { return 1 }
    }
    return 0
}

# A point on the edge of a keep-out is free only where open rows lie beside it. The point where a macro
# as tall as its tile meets the core edge touches no row.
proc open_at {x y} {
    if {[blocked $x $y]} { return 0 }
    foreach {dx dy} {0.01 0 -0.01 0 0 0.01 0 -0.01} {
        set px [expr {$x + $dx}]
        set py [expr {$y + $dy}]
        if {[inside $px $py [list $::core_llx $::core_lly $::core_urx $::core_ury]] && ![blocked $px $py]} {
            return 1
        }
    }
    return 0
}

# A tile centre in a keep-out moves to the nearest free point of its tile, so that the strips between
# the macros' halos still get a cluster. A tile with no free point gets none.
proc free_point {x y tile} {
    lassign $tile tx0 ty0 tx1 ty1
    set xs [list $x $tx0 $tx1]
    set ys [list $y $ty0 $ty1]
    foreach box $::keep_out {
        lassign $box x0 y0 x1 y1
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set best {}
    set best_cost 1e30
    foreach px $xs {
        if {$px < $tx0 || $px > $tx1} continue
        foreach py $ys {
            if {$py < $ty0 || $py > $ty1} continue
            set cost [expr {abs($px - $x) + abs($py - $y)}]
            if {$cost < $best_cost && [open_at $px $py]} {
                set best_cost $cost
                set best [list $px $py]
            }
        }
    }
    return $best
}

# tile centres
set tile_width [expr {($core_urx - $core_llx) / $spare_columns}]
set tile_height [expr {($core_ury - $core_lly) / $spare_rows}]
set points {}
for {set j 0} {$j < $spare_rows} {incr j} {
    for {set i 0} {$i < $spare_columns} {incr i} {
        set tile [list [expr {$core_llx + $i * $tile_width}] [expr {$core_lly + $j * $tile_height}] \
            [expr {$core_llx + ($i + 1) * $tile_width}] [expr {$core_lly + ($j + 1) * $tile_height}]]
        set point [free_point [expr {$core_llx + ($i + 0.5) * $tile_width}] \
            [expr {$core_lly + ($j + 0.5) * $tile_height}] $tile]
        if {$point ne ""} {
            lappend points [concat $point [list $tile]]
        }
    }
}

# Inputs are held low, the flops' reset high. A tie cell drives at most the Liberty fanout limit, which
# sign-off checks on every net, so a cluster takes one tiehi and as many tielo as its inputs need.
set held_high {RESET_B}
set tie_fanout 8

# cluster cells, widest first so that the flops sit nearest the point
set cluster_cells {}
foreach {kind master_name count} $spare_mix {
    for {set n 0} {$n < $count} {incr n} {
        lappend cluster_cells [list ${kind}_$n $master_name]
    }
}
set high_pins 0
set low_pins 0
foreach cell $cluster_cells {
    foreach mterm [[$db findMaster [lindex $cell 1]] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getName] in $held_high} { incr high_pins } else { incr low_pins }
    }
}
for {set n 0} {$n < ($high_pins + $tie_fanout - 1) / $tie_fanout} {incr n} {
    lappend cluster_cells [list tiehi_$n sg13g2_tiehi]
}
for {set n 0} {$n < ($low_pins + $tie_fanout - 1) / $tie_fanout} {incr n} {
    lappend cluster_cells [list tielo_$n sg13g2_tielo]
}
set cell_sites {}
foreach cell $cluster_cells {
    set master_name [lindex $cell 1]
    set width [microns [[$db findMaster $master_name] getWidth]]
    dict set cell_sites $master_name [expr {int(round($width / $site_width))}]
}
set cluster_cells [lsort -decreasing -command {apply {{a b} {
    expr {[dict get $::cell_sites [lindex $a 1]] - [dict get $::cell_sites [lindex $b 1]]}
}}} $cluster_cells]

# Cells of one cluster around a point, each in the free sites nearest it: the farthest cell's
# distance from the point, the cells' rows and sites, and the free stretches left.
proc place_cluster {x y} {
    set free $::free
    set spots {}
    set spread 0.0
    foreach cell $::cluster_cells {
        lassign $cell suffix master_name
        set sites [dict get $::cell_sites $master_name]
        set room [nearest_room $free $x $y $sites]
        if {$room eq ""} {
            return {}
        }
        lassign $room row site cost
        set free [occupy $free $row $site $sites]
        lappend spots [list $suffix $master_name $row $site]
        set spread [expr {max($spread, $cost)}]
    }
    return [list $spread $spots $free]
}

# centre of a cluster's cells from their rows and sites
proc spots_centre {spots free} {
    set sum_x 0.0
    set sum_y 0.0
    foreach spot $spots {
        lassign $spot suffix master_name row site
        lassign [lindex $free $row] row_x0 row_y
        set sites [dict get $::cell_sites $master_name]
        set sum_x [expr {$sum_x + $row_x0 + ($site + $sites / 2.0) * $::site_width}]
        set sum_y [expr {$sum_y + $row_y + $::row_height / 2}]
    }
    return [list [expr {$sum_x / [llength $spots]}] [expr {$sum_y / [llength $spots]}]]
}

# Where the rows near a point are full, the cells scatter, so the point then moves in steps within
# its tile to the nearest place that holds the whole cluster within the radius.
set cluster_radius 40.0
set search_step 5.0
set search_reach 60.0
set area_before [cell_area]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

# clusters
set clusters {}
set index 0
foreach point $points {
    lassign $point x y tile
    set name spare_c$index
    set shift 0.0
    set placed [place_cluster $x $y]
    if {$placed eq "" || [lindex $placed 0] > $cluster_radius} {
        set steps [expr {int($search_reach / $search_step)}]
        set moves {}
        for {set i -$steps} {$i <= $steps} {incr i} {
            for {set j -$steps} {$j <= $steps} {incr j} {
                lappend moves [list [expr {abs($i) + abs($j)}] \
                    [expr {$x + $i * $search_step}] [expr {$y + $j * $search_step}]]
            }
        }
        foreach move [lsort -integer -index 0 $moves] {
            lassign $move - mx my
            if {![inside $mx $my $tile] || [blocked $mx $my]} continue
            set trial [place_cluster $mx $my]
            if {$trial ne "" && [lindex $trial 0] <= $cluster_radius} {
                set placed $trial
                set shift [expr {abs($mx - $x) + abs($my - $y)}]
                set x $mx
                set y $my
                break
            }
        }
    }
    if {$placed eq ""} {
        error "spares: no room for $name near ($x $y)"
    }

    # The free sites around a point are uneven, so a cluster's centre can sit some microns off its
    # point, which the distance bound below does not allow for. The cluster is placed once more
    # around the point moved against that offset, and the trial whose centre is nearer is kept.
    lassign [spots_centre [lindex $placed 1] [lindex $placed 2]] cx cy
    set offset [expr {abs($cx - $x) + abs($cy - $y)}]
    set tx [expr {2 * $x - $cx}]
    set ty [expr {2 * $y - $cy}]
    if {$offset > $site_width && [inside $tx $ty $tile] && ![blocked $tx $ty]} {
        set trial [place_cluster $tx $ty]
        if {$trial ne "" && [lindex $trial 0] <= $cluster_radius} {
            lassign [spots_centre [lindex $trial 1] [lindex $trial 2]] trial_x trial_y
            if {abs($trial_x - $x) + abs($trial_y - $y) < $offset} {
                set placed $trial
            }
        }
    }
    lassign $placed spread spots free
    set members {}
    foreach spot $spots {
        lassign $spot suffix master_name row site
        lassign [lindex $free $row] row_x0 row_y orient
        set inst [odb::dbInst_create [block] [$db findMaster $master_name] ${name}_$suffix]
        $inst setOrient $orient
        $inst setLocation [expr {round(($row_x0 + $site * $site_width) * $dbu)}] [expr {round($row_y * $dbu)}]
        $inst setPlacementStatus FIRM
        lappend members $inst
    }

    # Ties, each to at most the fanout limit. A tie net must not take its cell's name, which the
    # netlist would then declare twice.
    set ties {high {} low {}}
    foreach inst $members {
        set master_name [[$inst getMaster] getName]
        if {$master_name eq "sg13g2_tiehi"} { dict lappend ties high $inst }
        if {$master_name eq "sg13g2_tielo"} { dict lappend ties low $inst }
    }
    set loads {high 0 low 0}
    foreach inst $members {
        if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
            set level [expr {[$mterm getName] in $held_high ? "high" : "low"}]
            set count [dict get $loads $level]
            set tie [lindex [dict get $ties $level] [expr {$count / $tie_fanout}]]
            set tie_pin [output_of $tie]
            set net [$tie_pin getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] ${name}_${level}_[expr {$count / $tie_fanout}]]
                $tie_pin connect $net
            }
            $iterm connect $net
            dict set loads $level [expr {$count + 1}]
        }
    }

    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
        set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
        set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
    }
    lappend clusters [list $name [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] \
        $members $x $y $spread $shift]
    incr index
}
global_connect

# The flops' clocks are tied low with their other inputs, so the tree builder never meets them as
# sinks, and the dont_touch flag can go on before the tree. A fix that takes a spare clears the flag
# on it first.
foreach cluster $clusters {
    foreach inst [lindex $cluster 3] {
        set_dont_touch [get_cells [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set_dont_touch [get_nets [[$iterm getNet] getName]]
            }
        }
    }
}
check_placement

# report
set by_master {}
set spare_count 0
foreach cluster $clusters {
    foreach inst [lindex $cluster 3] {
        dict incr by_master [[$inst getMaster] getName]
        incr spare_count
    }
}
set area_after [cell_area]
puts [format "SPARES clusters %d, tiles %.2f x %.2f um (%d x %d)" [llength $clusters] \
    $tile_width $tile_height $spare_columns $spare_rows]
puts [format "SPARES cells %d in %d standard cells before (%.2f%%), %d a cluster" $spare_count $cells_before \
    [expr {100.0 * $spare_count / $cells_before}] [llength $cluster_cells]]
dict for {master count} $by_master {
    puts [format "SPARES master %-18s %d" $master $count]
}
puts [format "SPARES area added %.1f um2" [expr {$area_after - $area_before}]]
puts [format "SPARES utilization %.2f%% before, %.2f%% after (cells and macros over the core)" \
    [expr {100 * ($area_before + $macro_area) / $core_area}] [expr {100 * ($area_after + $macro_area) / $core_area}]]
puts [format "SPARES utilization %.2f%% before, %.2f%% after (cells over the rows, %.0f um2)" \
    [expr {100 * $area_before / $row_area}] [expr {100 * $area_after / $row_area}] $row_area]
foreach cluster $clusters {
    lassign $cluster name cx cy members x y spread shift
    puts [format "SPARES cluster %-10s at (%8.2f %8.2f), point (%8.2f %8.2f) moved %.0f um for room, cells within %.1f um of it" \
        $name $cx $cy $x $y $shift $spread]
}

# Any point of a tile lies within half its perimeter of the centre, which bounds the wire from a
# register to its nearest cluster. A cluster that moved for room loosens that, so the stage measures
# the distance from each register's centre to the centre of the nearest cluster.
set spare_bound [expr {($tile_width + $tile_height) / 2}]
set worst 0.0
set worst_register ""
set registers 0
foreach cell [all_registers -edge_triggered] {
    set inst [[block] findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
    incr registers
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set nearest 1e30
    foreach cluster $clusters {
        lassign $cluster name cx cy
        set nearest [expr {min($nearest, abs($cx - $x) + abs($cy - $y))}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_register [$inst getName]
    }
}
puts [format "SPARES worst register distance %.1f um (Manhattan, to the centre of the nearest cluster, bound %.1f um) at %s, of %d registers" \
    $worst $spare_bound $worst_register $registers]
if {!$registers} {
    error "spares: no registers found to measure"
}
if {$worst > $spare_bound} {
    error [format "spares: %s is %.1f um from its nearest cluster, beyond the bound of %.1f um" \
        $worst_register $worst $spare_bound]
}

save_stage 7_spares
