source flow/settings.tcl
source flow/open.tcl
open_stage 4_scan_swap

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on Metal1 and vertical TopMetal1 straps that carry the block's supply pins.
# TopMetal2 is left to the chip. Metal5 carries supply only over the memories, because a Metal5 strap
# over the rows leaves the rails beside it without a via stack to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer]

# Memory grid: the supply pins run upright on Metal4, so Metal5 straps cross them over the whole
# macro and join the TopMetal1 straps above.
define_pdn_grid -name memories -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid memories -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid memories -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid memories -layers [list $macro_strap_layer $top_strap_layer]

pdngen

# Via stacks from the Metal1 rails to TopMetal1 cut the vertical routing capacity of the gcells that
# they pass through. In the regions named by stack_free_regions (found from the macro halos, see
# macro_halos and crossroad_region) the stacks are left out wherever each rail keeps a feed: every
# point of every rail must stay within rail_feed_reach of a remaining stack, and a rail with no stack
# left outside the regions keeps all of its own. The bound and the drop that it allows are derived in
# the floorplan chapter.
proc stack_key {sbox} {
    return "[$sbox xCenter],[$sbox yCenter]"
}
proc farthest_from_feed {x0 x1 feeds} {
    if {[llength $feeds] == 0} {
        return [expr {$x1 - $x0}]
    }
    set feeds [lsort -integer $feeds]
    set far [expr {max([lindex $feeds 0] - $x0, $x1 - [lindex $feeds end])}]
    foreach a [lrange $feeds 0 end-1] b [lrange $feeds 1 end] {
        set far [expr {max($far, ($b - $a) / 2)}]
    }
    return $far
}
proc leave_out_stacks {names reach} {
    set unit [[block] getDbUnitsPerMicron]
    set halos [macro_halos]
    set regions {}
    foreach name $names {
        switch $name {
            crossroad { set region [crossroad_region $halos] }
            default { error "grid: no region $name" }
        }
        lappend regions [lmap value $region {expr {round($value * $unit)}}]
        puts [format "grid: region %s at %s" $name $region]
    }
    set left_out 0
    set kept_rails 0
    set worst 0
    foreach net_name $::supply_nets {
        set net [[block] findNet $net_name]
        # the stacks of the net, keyed by their centre, and its Metal1 rails
        set stacks {}
        set rails {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} {
                    dict lappend stacks [stack_key $sbox] $sbox
                } elseif {[[$sbox getTechLayer] getName] eq "Metal1"} {
                    lappend rails $sbox
                }
            }
        }
        foreach rail $rails {
            set x0 [$rail xMin]
            set x1 [$rail xMax]
            set y0 [$rail yMin]
            set y1 [$rail yMax]
            set keep {}
            set drop {}
            dict for {key boxes} $stacks {
                lassign [split $key ,] x y
                if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
                set inside 0
                foreach region $regions {
                    lassign $region rx0 ry0 rx1 ry1
                    if {$x >= $rx0 && $x <= $rx1 && $y >= $ry0 && $y <= $ry1} { set inside 1 }
                }
                if {$inside} { lappend drop $key } else { lappend keep $x }
            }
            set far [farthest_from_feed $x0 $x1 $keep]
            if {[llength $drop] == 0} {
                set worst [expr {max($worst, [farthest_from_feed $x0 $x1 $keep])}]
                continue
            }
            if {[llength $keep] == 0 || $far > $reach * $unit} {
                incr kept_rails
                set worst [expr {max($worst, [farthest_from_feed $x0 $x1 [concat $keep [lmap key $drop {lindex [split $key ,] 0}]]])}]
                continue
            }
            foreach key $drop {
                foreach sbox [dict get $stacks $key] {
                    odb::dbSBox_destroy $sbox
                }
                dict unset stacks $key
                incr left_out
            }
            set worst [expr {max($worst, $far)}]
        }
    }
    puts [format "grid: %d via stacks left out, %d rails kept theirs; farthest rail point from a feed %.2f um (bound %.2f)" \
        $left_out $kept_rails [expr {double($worst) / $unit}] $reach]
    if {$worst > $reach * $unit} {
        error "grid: a rail lies farther than $reach um from its nearest via stack"
    }
}
if {[llength $stack_free_regions] > 0} {
    leave_out_stacks $stack_free_regions $rail_feed_reach
}

foreach net $supply_nets {
    check_power_grid -net $net
}

save_stage 5_grid
