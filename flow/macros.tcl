source flow/settings.tcl
source flow/open.tcl
open_stage 1_floorplan

set core [[block] getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]

set srams [sram_instances]
foreach wrapper [dict keys $macro_plan] {
    if {![dict exists $srams $wrapper]} {
        error "macros: no memory found inside $wrapper"
    }
}
set block_count 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { incr block_count }
}
if {$block_count != [dict size $srams]} {
    error "macros: the netlist holds a block outside the memory wrappers"
}

proc size_of {wrapper} {
    set master [[dict get $::srams $wrapper] getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc snap {value} {
    return [expr {round($value / 0.005) * 0.005}]
}

# positions from the core edges and the neighbours already placed
set placed {}
foreach {wrapper plan} $macro_plan {
    lassign $plan anchor orient
    lassign [size_of $wrapper] width height
    switch $anchor {
        north_west {
            set x $core_llx
            set y [expr {$core_ury - $height}]
        }
        north_after_cand_list {
            lassign [dict get $placed u_cand_list] left_x left_y left_width
            set x [expr {$left_x + $left_width + $macro_gap}]
            set y [expr {$core_ury - $height}]
        }
        north_east {
            set x [expr {$core_urx - $width}]
            set y [expr {$core_ury - $height}]
        }
        below_report_channel {
            lassign [dict get $placed u_report_buf] above_x above_y
            set x [expr {$core_urx - $width - $dwell_store_east_gap}]
            set y [expr {$above_y - $report_channel - $height}]
        }
        south_west {
            set x $core_llx
            set y $core_lly
        }
        south_east {
            set x [expr {$core_urx - $width}]
            set y $core_lly
        }
        default {
            error "macros: unknown anchor $anchor"
        }
    }
    set x [snap $x]
    set y [snap $y]
    set inst [dict get $srams $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    dict set placed $wrapper [list $x $y $width $height $orient]
    puts [format "macros: %-14s %-34s at (%8.3f %8.3f) %s" $wrapper [[$inst getMaster] getName] $x $y $orient]
}

# rows under the macros
cut_rows

# Halos are hard blockages: the pin edge gets the full halo, the pinless edges the side halo, and
# edges on the core boundary none. The pin edge is the bottom in R0 and the top in MX.
set halos {}
foreach {wrapper box} $placed {
    lassign $box x y width height orient
    set bottom [expr {$orient eq "R0" ? $pin_halo : $side_halo}]
    set top [expr {$orient eq "MX" ? $pin_halo : $side_halo}]
    set left $side_halo
    set right $side_halo
    if {abs($y - $core_lly) < 0.01} { set bottom 0 }
    if {abs($y + $height - $core_ury) < 0.01} { set top 0 }
    if {abs($x - $core_llx) < 0.01} { set left 0 }
    if {abs($x + $width - $core_urx) < 0.01} { set right 0 }

    # A strip narrower than a narrow gap between a macro and the core edge is kept for wires alone.
    if {$x - $core_llx > 0.01 && $x - $core_llx < $narrow_gap} { set left [expr {$x - $core_llx}] }
    if {$core_urx - $x - $width > 0.01 && $core_urx - $x - $width < $narrow_gap} { set right [expr {$core_urx - $x - $width}] }
    set halo [list [expr {$x - $left}] [expr {$y - $bottom}] [expr {$x + $width + $right}] [expr {$y + $height + $top}]]
    create_blockage -region $halo
    dict set halos $wrapper $halo
}

# Narrow gaps between halos would fill with cells that then crowd the macro pins, so they get a soft
# blockage. The report channel is left open for the report logic.
set wrappers [dict keys $halos]
foreach first $wrappers {
    foreach second $wrappers {
        if {[string compare $first $second] >= 0} continue
        if {[lsort [list $first $second]] eq {u_dwell_store u_report_buf}} continue
        lassign [dict get $halos $first] ax0 ay0 ax1 ay1
        lassign [dict get $halos $second] bx0 by0 bx1 by1
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$overlap_y > 0 && $overlap_x < 0 && -$overlap_x < $narrow_gap} {
            set region [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
        } elseif {$overlap_x > 0 && $overlap_y < 0 && -$overlap_y < $narrow_gap} {
            set region [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
        } else {
            continue
        }
        create_blockage -region $region -soft
        puts "macros: soft blockage between $first and $second at $region"
    }
}

# The register file's paths to all six memories cross the mouth of the report channel west of the
# dwell store. Global routing overflowed there at full density, so the cells are thinned out.
set crossroad [crossroad_region $halos]
create_blockage -region $crossroad -max_density $crossroad_density
puts "macros: density held to $crossroad_density% at $crossroad"

save_stage 2_macros
