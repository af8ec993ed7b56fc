# Scan stitching

# Stitch the scan flops into chain_count chains of equal length (within one flop) by location. Chains 0 to
# 6 hold core_clk flops only. Chain 7 starts with every reg_clk flop, passes a lockup latch on reg_clk and
# goes on with core_clk flops. Each chain ends on the flop nearest its scan_out pin, never on a
# synchronizer's first stage.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# clock root of a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm ""
        foreach input {CLK A A_N} {
            set candidate [$inst findITerm $input]
            if {$candidate ne "NULL" && $candidate ne ""} { set iterm $candidate; break }
        }
        if {$iterm eq ""} { return "" }
    }
    return ""
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

# serpentine order: strips of strip_width across x, up one strip and down the next
proc serpentine {flops strip} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set column [expr {int($x / $strip)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    switch [clock_root [$inst findITerm CLK]] {
        core_clk { lappend core_flops $inst }
        reg_clk { lappend reg_flops $inst }
        default { error "scan stitch: [$inst getName] has no clock from a port" }
    }
}
set total [expr {[llength $core_flops] + [llength $reg_flops]}]
set base [expr {$total / $chain_count}]
set longer [expr {$total % $chain_count}]
set lengths [lmap chain [lsort -integer [lmap i [lrange {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} 0 $chain_count-1] { set i }]] {
    expr {$chain < $longer ? $base + 1 : $base}
}]
set last_chain [expr {$chain_count - 1}]
if {[llength $reg_flops] > [lindex $lengths $last_chain]} { error "scan stitch: more reg_clk flops than a chain holds" }
puts "scan stitch: $total flops ([llength $reg_flops] on reg_clk) in $chain_count chains of $base to [expr {$base + ($longer > 0)}]"

# End each chain on the free core_clk flop nearest its scan_out pin, so that the port's path in the
# functional mode stays short. The flops of a slab come before it.
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    foreach flop $core_flops {
        if {[string match *first_stage* [$flop getName]]} continue
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $flop] }
    }
    lassign $nearest distance flop
    dict set ends $chain $flop
    set core_flops [lsearch -all -inline -not -exact $core_flops $flop]
    puts [format "scan stitch: chain %d ends on %s, %.1f um from its pin" $chain [$flop getName] [expr {$distance / double($dbu)}]]
}

# Slabs of core_clk flops from west to east; chain 7's slab lies in the middle, where the register port is.
# Each slab runs from its edge nearer the centre gap outwards, so that the way from scan_in is short, and
# the hop from the slab's far end to the last flop is timed over a whole cycle.
set by_x [lmap item [lsort -integer -index 0 [lmap flop $core_flops { list [lindex [$flop getLocation] 0] $flop }]] { lindex $item 1 }]
set order [concat [lrange {0 1 2 3 4 5 6} 0 [expr {$chain_count / 2 - 1}]] $last_chain \
    [lrange {0 1 2 3 4 5 6} [expr {$chain_count / 2}] [expr {$chain_count - 2}]]]
set strip [expr {round($strip_width * $dbu)}]
set start 0
set position 0
foreach chain $order {
    set count [expr {[lindex $lengths $chain] - 1}]
    if {$chain == $last_chain} { set count [expr {$count - [llength $reg_flops]}] }
    set slab [serpentine [lrange $by_x $start [expr {$start + $count - 1}]] $strip]
    if {$position < $chain_count / 2} { set slab [lreverse $slab] }
    incr start $count
    incr position
    if {$chain == $last_chain} { set slab [concat [serpentine $reg_flops $strip] $slab] }
    dict set chains $chain [concat $slab [list [dict get $ends $chain]]]
}

set lockup_cell [$db findMaster $lockup_master]
set buffer_cell [$db findMaster $scan_out_buffer]
set tie_cells 0
dict for {chain flops} $chains {
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set previous $scan_in
    set index 0
    foreach flop $flops {
        if {$chain == $last_chain && $index == [llength $reg_flops] && $index > 0} {
            # lockup latch after the last reg_clk flop, open while reg_clk is low
            set last [lindex $flops [expr {$index - 1}]]
            set lockup [odb::dbInst_create $block $lockup_cell "scan_lockup_$chain"]
            [$lockup findITerm D] connect $previous
            [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$lockup findITerm Q] connect $previous
            $lockup setLocation {*}[$last getLocation]
            $lockup setPlacementStatus PLACED
        }
        [$flop findITerm SCD] connect $previous
        set previous [output_net $block $flop Q]
        incr index
    }

    # scan_out: drop the RTL's tie-off (a tie cell, perhaps behind a buffer) and drive the port through a buffer
    foreach iterm [$scan_out getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        set master [[$inst getMaster] getName]
        if {[string match *__buf_* $master]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            incr tie_cells
            if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
                set tie [[lindex [$input getITerms] 0] getInst]
                if {[string match *__conb_* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie; incr tie_cells }
                odb::dbNet_destroy $input
            }
        } elseif {[string match *__conb_* $master]} {
            set used 0
            foreach other [$inst getITerms] { if {[$other getNet] ne "NULL" && [$other isOutputSignal]} { set used 1 } }
            if {!$used} { odb::dbInst_destroy $inst; incr tie_cells }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_cell "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $scan_out
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED

    set first [lindex $flops 0]
    set end [lindex $flops end]
    puts "scan stitch: chain $chain, [llength $flops] flops, [$first getName] to [$end getName]"
}
puts "scan stitch: $tie_cells tie cells and buffers of the scan outputs removed"
