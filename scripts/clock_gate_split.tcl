# Clock gate copies by region

# Split the registers behind each clock gate into groups of at most gate_group_size within a box of
# gate_group_span, by halving the longer side of their box, and give every group but the first its own copy
# of the gate beside it. A copy takes the same clock, enable and test enable, so each register sees the same enable.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $gate_copy_master]
set span_dbu [expr {round($gate_group_span * [$block getDbUnitsPerMicron])}]

proc split_group {sinks limit span} {
    set xs [lmap item $sinks { lindex $item 1 }]
    set ys [lmap item $sinks { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= $span)} { return [list $sinks] }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_group [lrange $sorted $half end] $limit $span]]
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
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set groups [split_group $sinks $gate_group_size $span_dbu]
    set number 0
    foreach group $groups {
        set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ 0 {*}[lmap item $group { lindex $item 1 }]]] / [llength $group])}]
        set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ 0 {*}[lmap item $group { lindex $item 2 }]]] / [llength $group])}]
        if {$number == 0} {
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            incr number
            continue
        }
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$number"]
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
