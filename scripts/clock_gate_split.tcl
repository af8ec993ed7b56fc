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

# Return the smallest gate master that drives a group's load, where the stage gives masters by load.
proc group_master {group} {
    if {![info exists ::gate_copy_sizes]} { return $::gate_copy_master }
    set load [lindex [group_load $group] 0]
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
    foreach group [split_group $sinks $gate_load_limit] {
        lassign [group_centre $group] x y
        set master [group_master $group]
        incr sized($master)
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
foreach master [lsort [array names sized]] {
    puts "clock gate split: $sized($master) gates and copies of $master"
}
