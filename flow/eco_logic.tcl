source flow/settings.tcl
source flow/open.tcl
source flow/eco_settings.tcl

set ::clock_tree_built 1
read_db $::env(ECO_IN)
read_corner_libraries
read_sdc $::flow_sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_thread_count $::threads

set db [ord::get_db]
source $::env(ECO_PLAN)

# The routed database holds fill cells in every free site.
remove_fillers

set start_nets {}
foreach net [[block] getNets] {
    dict set start_nets [$net getName] 1
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[block] findInst [escaped $name]]
    if {$inst eq "NULL"} {
        set inst [[block] findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco logic: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [[block] findNet [escaped $name]]
    if {$net eq "NULL"} {
        set net [[block] findNet $name]
    }
    if {$net eq "NULL"} {
        error "eco logic: no net $name"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found $iterm
        }
    }
    return $found
}

# nets that carry the same signal as a net, through buffers
proc buffered_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [loads [lindex $found $index]] {
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && $output ni $found} {
                lappend found $output
            }
        }
    }
    return $found
}

# new nets and cells
set new_nets {}
set created {}
set tie_nets {}
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create [block] $name]
    }
    return [dict get $::new_nets $name]
}

proc tie_net {value} {
    if {![dict exists $::tie_nets $value]} {
        set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set pin [expr {$value ? "L_HI" : "L_LO"}]
        set inst [odb::dbInst_create [block] [$::db findMaster $master] "eco_tie$value"]
        lappend ::created $inst
        set net [odb::dbNet_create [block] "eco_tie${value}_net"]
        [$inst findITerm $pin] connect $net
        dict set ::tie_nets $value $net
    }
    return [dict get $::tie_nets $value]
}

# The net that a plan reference names, and the signal it carries for a later choice among its buffered copies.
proc reference_net {reference} {
    lassign $reference kind first second
    switch $kind {
        new { return [new_net $first] }
        net { return [find_net $first] }
        pin {
            set net [[[find_inst $first] findITerm $second] getNet]
            if {$net eq "NULL"} {
                error "eco logic: $first/$second drives no net"
            }
            return $net
        }
        port {
            set net [[[block] findBTerm $first] getNet]
            set port_loads [loads $net]
            if {[llength $port_loads] == 1 && [regexp {^sg13g2_buf_} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
            }
            return $net
        }
        const { return [tie_net $first] }
    }
    error "eco logic: unknown reference $reference"
}

set choosable {}
set released {}
set touched {}
proc connect_reference {inst pin reference} {
    set net [reference_net $reference]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco logic: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::released $old
        dict set ::touched [$old getName] 1
    }
    $iterm disconnect
    $iterm connect $net
    dict set ::touched [$net getName] 1
    if {[lindex $reference 0] ne "new" && [lindex $reference 0] ne "const"} {
        lappend ::choosable [list $iterm $net]
    }
}

# registers of the patch, as scan flops, and the gates of their cones
set new_flops {}
set clock_pins {}
foreach register [dict get $plan new_registers] {
    set master [dict get $scan_map [dict get $register master]]
    set inst [odb::dbInst_create [block] [$db findMaster $master] [escaped [dict get $register name]]]
    lappend created $inst
    lappend new_flops $inst
    dict for {pin reference} [dict get $register pins] {
        if {$pin eq "CLK"} {
            dict set clock_pins $inst [reference_net $reference]
            continue
        }
        connect_reference $inst $pin $reference
    }
}
foreach gate [dict get $plan gates] {
    set inst [odb::dbInst_create [block] [$db findMaster [dict get $gate master]] [dict get $gate name]]
    lappend created $inst
    dict for {pin reference} [dict get $gate pins] {
        connect_reference $inst $pin $reference
    }
}

# changed inputs of kept registers and clock gates
set rewired {}
foreach rewire [dict get $plan rewires] {
    set inst [find_inst [dict get $rewire inst]]
    connect_reference $inst [dict get $rewire pin] [dict get $rewire net]
    lappend rewired $inst
}

# Sweep: a cell left without loads goes, and then the drivers of its inputs are looked at again.
# Registers, memories, clock gates, tie cells and physical cells stay.
proc unused {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || $inst in $::created} { return 0 }
    if {[regexp {^sg13g2_(s?df|dl|s?lgcp|fill|decap|antenna|tie)} [$master getName]]} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0)} { return 0 }
    }
    return [expr {$outputs > 0}]
}
set removed {}
set candidates {}
foreach net [lsort -unique $released] {
    set driver [driver_inst $net]
    if {$driver ne "NULL"} { lappend candidates $driver }
}
while {[llength $candidates]} {
    set inst [lindex $candidates end]
    set candidates [lrange $candidates 0 end-1]
    if {[lsearch -exact [lmap item $removed {lindex $item 2}] $inst] >= 0 || ![unused $inst]} continue
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    lappend removed [list [$inst getName] [[$inst getMaster] getName] $inst]
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        set driver [driver_inst $net]
        if {$driver ne "NULL"} { lappend candidates $driver }
    }
}
puts "ECO swept [llength $removed] cells"

# first places: each new cell at the mean of the kept cells it connects to, then the mean of its
# neighbours, so that chains of new gates settle between their ends
set places {}
set anchors {}
foreach inst $created {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || $neighbour in $created} continue
            if {[llength [$net getITerms]] > 12} continue
            lassign [centre $neighbour] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs]} {
        dict set anchors $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}
set reg_file_centre {0 0}
set count 0
foreach inst [[block] getInsts] {
    if {[string match "u_reg_file.*" [$inst getName]] && [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lset reg_file_centre 0 [expr {[lindex $reg_file_centre 0] + $x}]
        lset reg_file_centre 1 [expr {[lindex $reg_file_centre 1] + $y}]
        incr count
    }
}
set reg_file_centre [list [expr {[lindex $reg_file_centre 0] / $count}] [expr {[lindex $reg_file_centre 1] / $count}]]
foreach inst $created {
    dict set places $inst [expr {[dict exists $anchors $inst] ? [dict get $anchors $inst] : $reg_file_centre}]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $created {
        set xs {}
        set ys {}
        if {[dict exists $anchors $inst]} {
            lassign [dict get $anchors $inst] x y
            lappend xs $x $x
            lappend ys $y $y
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || $neighbour ni $created} continue
                lassign [dict get $places $neighbour] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set places $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}

# Kept cells are locked while the new ones are legalized, and placed again after.
set kept {}
foreach inst [[block] getInsts] {
    if {$inst in $created} continue
    if {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
foreach inst $created {
    lassign [dict get $places $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
global_connect
# The global placer moves only the new cells, into the free sites around their logic.
global_placement -skip_initial_place -density $place_density -random_seed $place_seed
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}

# Clock: each new flop joins the nearest leaf of its gated clock that has room under the fanout of 8.
# Flops left over go in groups of up to eight onto a new buffer of the leaves' kind, on the parent net
# with room nearest to them.
proc clock_tree {root} {
    set leaves {}
    set parents {}
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set flops 0
        set buffers 0
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_buf_} $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend nets $output }
                incr buffers
            } else {
                incr flops
            }
        }
        if {$flops} { lappend leaves $net }
        if {$buffers} { lappend parents $net }
    }
    return [list $leaves $parents]
}

proc place_of {inst} {
    return [centre $inst]
}

set clock_buffers {}
set by_root {}
dict for {flop root} $clock_pins {
    dict lappend by_root $root $flop
}
dict for {root flops} $by_root {
    lassign [clock_tree $root] leaves parents
    set left {}
    foreach flop $flops {
        lassign [place_of $flop] x y
        set best NULL
        set best_distance 1e30
        foreach leaf $leaves {
            if {[llength [loads $leaf]] >= 8} continue
            lassign [centre [driver_inst $leaf]] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $leaf
            }
        }
        if {$best eq "NULL" || [microns $best_distance] > 100} {
            lappend left $flop
            continue
        }
        [$flop findITerm CLK] connect $best
        dict set touched [$best getName] 1
        puts [format "ECO clock %s on leaf %s, %.1f um from its driver" [$flop getName] [$best getName] [microns $best_distance]]
    }
    # The flops left over go in groups of up to eight under new leaf buffers, which share one new
    # buffer of the parents' kind on the net above the parents. That keeps the depth of the tree,
    # where a leaf on a distant parent took a long wire and arrived 50 ps after the latest register.
    if {![llength $left]} continue
    # each group: the westmost flop left and its seven nearest neighbours
    set groups {}
    set remaining $left
    while {[llength $remaining]} {
        set seed [lindex [lsort -real -index 1 [lmap flop $remaining {list $flop [lindex [centre $flop] 0]}]] 0 0]
        lassign [centre $seed] sx sy
        set by_distance [lsort -real -index 1 [lmap flop $remaining {
            lassign [centre $flop] x y
            list $flop [expr {abs($x - $sx) + abs($y - $sy)}]
        }]]
        set group [lmap item [lrange $by_distance 0 7] {lindex $item 0}]
        lappend groups $group
        set remaining [lmap item [lrange $by_distance 8 end] {lindex $item 0}]
    }
    if {[llength $groups] > 8} {
        error "eco logic: [llength $left] new flops need more than one new parent buffer"
    }
    set gx 0
    set gy 0
    foreach flop $left {
        lassign [centre $flop] x y
        set gx [expr {$gx + $x / [llength $left]}]
        set gy [expr {$gy + $y / [llength $left]}]
    }
    set best NULL
    set best_distance 1e30
    foreach leaf $leaves {
        set parent_driver [driver_inst [[[driver_inst $leaf] findITerm A] getNet]]
        set grandparent [[$parent_driver findITerm A] getNet]
        if {$grandparent eq "NULL" || [llength [loads $grandparent]] >= 8} continue
        lassign [centre $parent_driver] dx dy
        set distance [expr {abs($dx - $gx) + abs($dy - $gy)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf
            set parent_model $parent_driver
        }
    }
    if {$best eq "NULL"} {
        error "eco logic: no net above the parents of [$root getName] has room for a buffer"
    }
    set grandparent [[$parent_model findITerm A] getNet]
    set index [llength $clock_buffers]
    set parent [odb::dbInst_create [block] [$parent_model getMaster] "eco_clkbuf_$index"]
    set parent_net [odb::dbNet_create [block] "eco_clknet_$index"]
    $parent_net setSigType CLOCK
    [$parent findITerm A] connect $grandparent
    [$parent findITerm X] connect $parent_net
    lappend clock_buffers $parent
    lappend created $parent
    dict set places $parent [list $gx $gy]
    dict set touched [$grandparent getName] 1
    dict set touched [$parent_net getName] 1
    puts [format "ECO clock buffer %s (%s) on %s, a parent like %s" [$parent getName] [[$parent getMaster] getName] \
        [$grandparent getName] [$parent_model getName]]
    set leaf_master [[driver_inst $best] getMaster]
    foreach group $groups {
        set lx 0
        set ly 0
        foreach flop $group {
            lassign [centre $flop] x y
            set lx [expr {$lx + $x / [llength $group]}]
            set ly [expr {$ly + $y / [llength $group]}]
        }
        set index [llength $clock_buffers]
        set buffer [odb::dbInst_create [block] $leaf_master "eco_clkbuf_$index"]
        set leaf [odb::dbNet_create [block] "eco_clknet_$index"]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $parent_net
        [$buffer findITerm X] connect $leaf
        foreach flop $group {
            [$flop findITerm CLK] connect $leaf
        }
        lappend clock_buffers $buffer
        lappend created $buffer
        dict set places $buffer [list $lx $ly]
        dict set touched [$leaf getName] 1
        puts [format "ECO clock buffer %s (%s) on %s, drives %d new flops" [$buffer getName] \
            [$leaf_master getName] [$parent_net getName] [llength $group]]
    }
}

# the new clock buffers are legalized with every other cell locked
foreach inst [[block] getInsts] {
    if {$inst ni $clock_buffers && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $clock_buffers {
    lassign [dict get $places $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}
global_connect
detailed_placement
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Each input of a new or rewired cell takes the buffered copy of its signal nearest to it.
set moved_inputs 0
foreach item $choosable {
    lassign $item iterm net
    set inst [$iterm getInst]
    lassign [centre $inst] x y
    set best $net
    set best_distance 1e30
    foreach candidate [buffered_nets $net] {
        if {[$candidate getSigType] eq "CLOCK"} continue
        set candidate_loads [loads $candidate]
        if {[llength $candidate_loads] >= 8 && $candidate ne [$iterm getNet]} continue
        foreach other $candidate_loads {
            lassign [centre [$other getInst]] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $candidate
            }
        }
    }
    if {$best ne [$iterm getNet]} {
        dict set touched [[$iterm getNet] getName] 1
        dict set touched [$best getName] 1
        $iterm disconnect
        $iterm connect $best
        incr moved_inputs
    }
}
puts "ECO inputs moved to a nearer buffered copy: $moved_inputs"

# Scan: the chains stay balanced, so the new flops are shared out in equal groups, taken from west
# to east like the chains' strips. Each group joins its chain at the link nearest to it, in an order
# by distance.
proc read_chains {path} {
    set chains {}
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        if {[llength $line] < 2} continue
        dict set chains [lindex $line 0] [lrange $line 2 end]
    }
    close $handle
    return $chains
}
set chains [read_chains $::env(ECO_CHAINS_IN)]
set by_x [lmap item [lsort -integer -index 1 [lmap flop $new_flops {list $flop [lindex [centre $flop] 0]}]] {lindex $item 0}]
set chain_count [dict size $chains]
set first 0
foreach chain [lsort -integer [dict keys $chains]] {
    set size [expr {[llength $by_x] / $chain_count + ($chain < [llength $by_x] % $chain_count)}]
    set group [lrange $by_x $first [expr {$first + $size - 1}]]
    incr first $size
    if {![llength $group]} continue
    set gx 0
    set gy 0
    foreach flop $group {
        lassign [centre $flop] x y
        set gx [expr {$gx + $x / [llength $group]}]
        set gy [expr {$gy + $y / [llength $group]}]
    }

    # a link of the chain where the next flop's scan input is the previous flop's output
    set order [dict get $chains $chain]
    set best_distance 1e30
    set target -1
    for {set index 1} {$index < [llength $order]} {incr index} {
        set inst [[block] findInst [lindex $order $index]]
        set previous [[block] findInst [lindex $order [expr {$index - 1}]]]
        if {[[$inst findITerm SCD] getNet] eq "NULL"} continue
        if {[[$previous findITerm Q] getNet] ne [[$inst findITerm SCD] getNet]} continue
        lassign [centre $inst] x y
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set target $index
        }
    }
    if {$target < 0} {
        error "eco logic: chain $chain has no link to insert into"
    }
    set next [[block] findInst [lindex $order $target]]
    set previous [[block] findInst [lindex $order [expr {$target - 1}]]]

    set remaining $group
    set stitched {}
    set from $previous
    while {[llength $remaining]} {
        lassign [centre $from] fx fy
        set best_distance 1e30
        foreach flop $remaining {
            lassign [centre $flop] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $flop
            }
        }
        lappend stitched $best
        set remaining [lsearch -all -inline -not -exact $remaining $best]
        set from $best
    }
    set scan_net [[$next findITerm SCD] getNet]
    dict set touched [$scan_net getName] 1
    foreach flop $stitched {
        [$flop findITerm SCD] connect $scan_net
        set scan_net [[$flop findITerm Q] getNet]
        [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
        dict set touched [[[$next findITerm SCE] getNet] getName] 1
    }
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect $scan_net
    dict set chains $chain [concat [lrange $order 0 [expr {$target - 1}]] [lmap flop $stitched {$flop getName}] [lrange $order $target end]]
    puts [format "ECO scan chain %d grows by %d flops to %d, after %s, %.0f um from the group" $chain [llength $stitched] \
        [llength [dict get $chains $chain]] [$previous getName] [microns [expr {abs([lindex [centre $previous] 0] - $gx) + abs([lindex [centre $previous] 1] - $gy)}]]]
}
set handle [open $::env(ECO_CHAINS_OUT) w]
dict for {number order} $chains {
    puts $handle "$number [llength $order] [join $order { }]"
}
close $handle

global_connect
check_placement

# what the change did, for the frozen comparison of sign-off and for the router
foreach inst $created {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set touched_nets {}
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched_nets $name
    }
}
set handle [open $::env(ECO_KEPT_NETS) w]
foreach net [[block] getNets] {
    set name [$net getName]
    if {[dict exists $start_nets $name] && ![dict exists $touched $name]} {
        puts $handle $name
    }
}
close $handle

set handle [open $::env(ECO_LOGIC_CHANGES) w]
foreach item $removed {
    puts $handle "removed [lindex $item 0] [lindex $item 1]"
}
foreach inst $new_flops {
    puts $handle "register [$inst getName]"
}
foreach inst $created {
    puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $rewired {
    puts $handle "rewired [$inst getName]"
}
foreach name $touched_nets {
    puts $handle "net $name"
}
close $handle
puts "ECO added [llength $created] cells ([llength $new_flops] registers), removed [llength $removed], rewired [llength $rewired] inputs"

write_db $::env(ECO_OUT)
