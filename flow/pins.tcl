source flow/settings.tcl
source flow/open.tcl
open_stage 2_macros

# Pins come from a list written from release 1.2's hand-off LEF (scripts/compare_pins.py dump). With
# pin_places, every signal pin stands where release 1.2 placed it. With pin_order, on another outline,
# each pin keeps its edge and its order along the edge, and moves from its span on release 1.2's
# outline into the span that the same rule gives on this one:
#   west   the span moved with the middle of the edge, where clk stands
#   east   the mouth of the report channel, between the dwell store and the report buffer
#   north  the gap between the code-phase table and the report buffer
#   south  the gap between the hypothesis table and the cos/sin table
# each a side halo inside the macro edges. Supply pins come with the grid.
proc read_pin_list {path} {
    set pins {}
    set outline {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[string match "OUTLINE *" $line]} {
            set outline [lrange $line 1 2]
        }
        if {![string match "PIN *" $line]} continue
        lassign $line - name direction use layer side x0 y0 x1 y1
        if {$use in {POWER GROUND}} continue
        lappend pins [list $name $layer $side $x0 $y0 $x1 $y1]
    }
    close $handle
    if {[llength $outline] != 2} {
        error "pins: $path has no OUTLINE line"
    }
    return [list $outline $pins]
}

proc macro_box {wrapper} {
    set box [[[dict get [sram_instances] $wrapper] getBBox] getBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# spans of each edge on a die of the given height, from the macro boxes
proc pin_spans {die_height reference_height boxes} {
    set halo $::side_halo
    lassign [dict get $boxes u_code_table] - - code_right -
    lassign [dict get $boxes u_report_buf] report_left report_bottom - -
    lassign [dict get $boxes u_dwell_store] - - - dwell_top
    lassign [dict get $boxes u_hyp_table] - - hyp_right -
    lassign [dict get $boxes u_trig_table] trig_left - - -
    set shift [expr {($die_height - $reference_height) / 2}]
    lassign [dict get $::reference_pin_spans west] west_low west_high
    return [dict create \
        west [list [expr {$west_low + $shift}] [expr {$west_high + $shift}]] \
        east [list [expr {$dwell_top + $halo}] [expr {$report_bottom - $halo}]] \
        north [list [expr {$code_right + $halo}] [expr {$report_left - $halo}]] \
        south [list [expr {$hyp_right + $halo}] [expr {$trig_left - $halo}]]]
}

proc snap_to {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

set die [[block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set placed 0
if {[info exists pin_places]} {
    lassign [read_pin_list $pin_places] outline pins
    foreach pin $pins {
        lassign $pin name layer side x0 y0 x1 y1
        if {[get_ports -quiet $name] eq ""} {
            error "pins: $name of $pin_places is not a port of the design"
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    puts "pins: $placed placed from $pin_places"
} elseif {[info exists pin_order]} {
    lassign [read_pin_list $pin_order] outline pins
    lassign $outline reference_width reference_height
    set boxes {}
    foreach wrapper [dict keys $macro_plan] {
        dict set boxes $wrapper [macro_box $wrapper]
    }
    set spans [pin_spans $die_height $reference_height $boxes]
    foreach side {west east north south} {
        lassign [dict get $reference_pin_spans $side] old_low old_high
        lassign [dict get $spans $side] new_low new_high
        if {$new_high - $new_low < 1.0} {
            error "pins: the $side span ($new_low to $new_high um) is empty on this outline"
        }
        set ratio [expr {($new_high - $new_low) / ($old_high - $old_low)}]
        set along [expr {$side in {west east} ? "y" : "x"}]
        set pitch [expr {$along eq "y" ? [lindex [dict get $track_pitch Metal3] 1] : [lindex [dict get $track_pitch Metal2] 0]}]
        set moved {}
        foreach pin $pins {
            lassign $pin name layer pin_side x0 y0 x1 y1
            if {$pin_side ne $side} continue
            if {[get_ports -quiet $name] eq ""} {
                error "pins: $name of $pin_order is not a port of the design"
            }
            set centre [expr {$along eq "y" ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
            if {$centre < $old_low - 0.5 || $centre > $old_high + 0.5} {
                error "pins: $name at $centre um lies outside release 1.2's $side span"
            }
            set new_centre [snap_to [expr {$new_low + ($centre - $old_low) * $ratio}] $pitch]
            lappend moved [list $new_centre $centre $name $layer $x0 $y0 $x1 $y1]
        }
        # order along the edge, at least two tracks between neighbours, and inside the span
        set minimum_gap [expr {2 * $pitch}]
        set lowest [expr {ceil($new_low / $pitch - 1e-6) * $pitch}]
        set highest [expr {floor($new_high / $pitch + 1e-6) * $pitch}]
        set ordered [lsort -real -index 1 $moved]
        set centres [lmap entry $ordered {expr {max([lindex $entry 0], $lowest)}}]
        for {set i 1} {$i < [llength $centres]} {incr i} {
            set floor [expr {[lindex $centres [expr {$i - 1}]] + $minimum_gap}]
            if {[lindex $centres $i] < $floor - 1e-6} { lset centres $i $floor }
        }
        if {[lindex $centres end] > $highest + 1e-6} { lset centres end $highest }
        for {set i [expr {[llength $centres] - 2}]} {$i >= 0} {incr i -1} {
            set ceiling [expr {[lindex $centres [expr {$i + 1}]] - $minimum_gap}]
            if {[lindex $centres $i] > $ceiling + 1e-6} { lset centres $i $ceiling }
        }
        if {[llength $centres] && [lindex $centres 0] < $lowest - 1e-6} {
            error "pins: the $side edge's [llength $centres] pins do not fit into its span ($new_low to $new_high um)"
        }
        set moved {}
        foreach entry $ordered centre $centres {
            lappend moved [lreplace $entry 0 0 $centre]
        }
        foreach entry $moved {
            lassign $entry new_centre centre name layer x0 y0 x1 y1
            set width [expr {$x1 - $x0}]
            set height [expr {$y1 - $y0}]
            switch $side {
                west  { set location [list [expr {($x0 + $x1) / 2}] $new_centre] }
                east  { set location [list [expr {$die_width - ($reference_width - ($x0 + $x1) / 2)}] $new_centre] }
                south { set location [list $new_centre [expr {($y0 + $y1) / 2}]] }
                north { set location [list $new_centre [expr {$die_height - ($reference_height - ($y0 + $y1) / 2)}]] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
            incr placed
        }
        puts [format "pins: %-5s %2d pins, span %.2f to %.2f um (release 1.2: %.2f to %.2f)" $side [llength $moved] \
            $new_low $new_high $old_low $old_high]
    }
    puts "pins: $placed placed in the order of $pin_order"
} else {
    error "pins: the configuration sets neither pin_places nor pin_order"
}

set unplaced 0
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        incr unplaced
    }
}
if {$unplaced} {
    error "pins: $unplaced ports left unplaced"
}

save_stage 3_pins
