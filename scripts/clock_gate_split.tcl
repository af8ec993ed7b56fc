# Clock gate copies by region

# Split the registers behind each clock gate into groups whose estimated load stays within gate_load_limit,
# and give every group but the first its own copy of the gate beside it. Each gate then drives its registers
# without a buffer of the tree behind it. A copy takes the same clock, enable and test enable, so each
# register sees the same enable.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate a group's load from its pins and the half perimeter of its box; return the load and the index
# of the longer side.
proc group_load {sinks} {
    set xs [lmap item $sinks { lindex $item 1 }]
    set ys [lmap item $sinks { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$::clock_pin_load eq "library"} {
        set pins [tcl::mathop::+ {*}[lmap item $sinks { lindex $item 3 }]]
    } else {
        set pins [expr {[llength $sinks] * $::clock_pin_load}]
    }
    set load [expr {$pins + ($width + $height) / double($::dbu) * $::clock_wire_load}]
    list $load [expr {$width >= $height ? 1 : 2}]
}

# Cut across the longer side into as many parts as the load asks for, two at a time, so that the groups
# come out close to the limit and not at half of it.
proc split_group {sinks limit} {
    lassign [group_load $sinks] load index
    if {[llength $sinks] == 1 || $load <= $limit} { return [list $sinks] }
    set sorted [lsort -integer -index $index $sinks]
    set parts [expr {max(2, int(ceil($load / $limit)))}]
    set cut [expr {max(1, [llength $sorted] * ($parts / 2) / $parts)}]
    return [concat [split_group [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
        [split_group [lrange $sorted $cut end] $limit]]
}

# Return the distance from a group's clock pins or its centre, where its gate goes, to the nearest of the
# given flops.
proc spare_distance {group flops} {
    set points [concat [lmap item $group { lrange $item 1 2 }] [list [group_centre $group]]]
    set nearest Inf
    foreach flop $flops {
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - [lindex $flop 0]) + abs([lindex $point 1] - [lindex $flop 1])}]
            if {$distance < $nearest} { set nearest $distance }
        }
    }
    return $nearest
}

# Cut from a group the sinks nearest to the given flops that stay within the limit, taken along its longer
# side from the nearer end. Return that part and the rest.
proc carve_group {group flops limit} {
    lassign [group_load $group] load index
    if {[llength $group] == 1 || $load <= $limit} { return [list $group {}] }
    set sorted [lsort -integer -index $index $group]
    if {[spare_distance [lrange $sorted end end] $flops] < [spare_distance [lrange $sorted 0 0] $flops]} {
        set sorted [lreverse $sorted]
    }
    set cut 1
    while {$cut < [llength $sorted] && [lindex [group_load [lrange $sorted 0 $cut]] 0] <= $limit} { incr cut }
    list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
}

# Give the gate's groups nearest to each spare group, within reach, room for one spare flop, cutting off what
# the largest gate cannot drive with the room as a group of its own. Groups within the margin of the nearest
# get the room too, since legalization and repair can still change which one is nearest. Return each group
# with its room.
proc make_room {groups} {
    set margin [expr {$::spare_leaf_margin * $::dbu}]
    set reach [expr {$::spare_leaf_reach * $::dbu + $margin}]
    set usable [expr {$::gate_load_limit - $::spare_leaf_room}]
    set result [lmap group $groups { list $group 0 }]
    dict for {name flops} $::spare_sets {
        set changed 1
        while {$changed} {
            set changed 0
            set distances [lmap item $result { spare_distance [lindex $item 0] $flops }]
            set bound [expr {min([tcl::mathfunc::min {*}$distances] + $margin, $reach)}]
            for {set index 0} {$index < [llength $result]} {incr index} {
                lassign [lindex $result $index] group room
                if {$room > 0 || [lindex $distances $index] > $bound} continue
                lassign [carve_group $group $flops $usable] near rest
                lset result $index [list $near $::spare_leaf_room]
                if {[llength $rest]} { lappend result [list $rest 0] }
                set changed 1
                break
            }
        }
    }
    return $result
}

# Return the centre of an instance, or of the pin on a macro, and the pin's capacitance in the library.
proc sink_item {iterm} {
    set inst [$iterm getInst]
    set capacitance $::clock_pin_load
    if {$::clock_pin_load eq "library"} {
        set master [[$inst getMaster] getName]
        set capacitance [get_property [lindex [get_lib_pins */$master/[[$iterm getMTerm] getName]] 0] capacitance]
    }
    if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        return [list $iterm $x $y $capacitance]
    }
    set box [$inst getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $capacitance
}

# Return the smallest gate master that drives a group's load and its room, where the stage gives masters by
# load.
proc group_master {group {room 0}} {
    if {![info exists ::gate_copy_sizes]} { return $::gate_copy_master }
    set load [expr {[lindex [group_load $group] 0] + $room}]
    foreach {master limit} $::gate_copy_sizes {
        if {$load <= $limit} { return $master }
    }
    return $master
}

proc group_centre {group} {
    set x 0.0
    set y 0.0
    foreach item $group {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    list [expr {round($x / [llength $group])}] [expr {round($y / [llength $group])}]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} { lappend gates $inst }
}

# Keep room for a spare flop on the gates beside the spare groups, where the stage asks for it. The copies of a
# gate carry one enable, so a later change takes the gated clock that it needs from the copy nearest to its spare
# flop, and only that copy needs the room.
set room 0
if {[info exists spare_leaf_room]} {
    set room $spare_leaf_room
    set spare_sets [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_(.+)_flop_\d+$} [$inst getName] -> name]} continue
        set box [$inst getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict lappend spare_sets $name $point
    }
    if {![dict size $spare_sets]} { error "clock gate split: no spare flops to keep room beside" }
    set plain 0
    set roomy 0
    set upsized 0
}
set copies 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend sinks [sink_item $iterm]
    }
    set number 0
    set groups [split_group $sinks $gate_load_limit]
    if {$room > 0} {
        incr plain [expr {[llength $groups] - 1}]
        set groups [make_room $groups]
    } else {
        set groups [lmap group $groups { list $group 0 }]
    }
    foreach item $groups {
        lassign $item group group_room
        lassign [group_centre $group] x y
        set master [group_master $group $group_room]
        incr sized($master)
        if {$group_room > 0} {
            incr roomy
            if {$master ne [group_master $group]} { incr upsized }
        }
        if {$number == 0} {
            if {$master ne [[$gate getMaster] getName]} {
                set held [$gate isDoNotTouch]
                $gate setDoNotTouch 0
                $gate swapMaster [[ord::get_db] findMaster $master]
                $gate setDoNotTouch $held
            }
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            incr number
            continue
        }
        set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$gate getName]_copy$number"]
        foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
        set net [odb::dbNet_create $block "[$output getName]_copy$number"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr number
        incr copies
    }
}
puts "clock gate split: [llength $gates] gates, $copies copies beside their register groups"
if {$room > 0} {
    puts [format "clock gate split: %d gates and copies keep %.4f pF of room beside %d spare groups" $roomy $room \
        [dict size $spare_sets]]
    puts [format "clock gate split: the room took %d copies more and sized %d gates and copies up" \
        [expr {$copies - $plain}] $upsized]
}
foreach master [lsort [array names sized]] {
    puts "clock gate split: $sized($master) gates and copies of $master"
}
