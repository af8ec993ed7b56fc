# Floorplan and scan check

# Hold a placed DEF to the floorplan and scan targets. Every failed rule is printed, and the script exits 1
# if there is one.
set project $::env(PROJECT_DIR)
source $project/flow/settings/design.tcl
source $project/flow/settings/floorplan.tcl
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(BUILD_DIR)/3_place.def"}]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def
puts "check: $def"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc um {value} { expr {$value / double($::dbu)} }
proc rule {ok text} {
    if {$ok} { puts "check: pass  $text" } else { puts "check: FAIL  $text"; incr ::failures }
}

# utilization: cells and taps over the core outside the macros
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free}]
set target $::env(CHECK_UTILIZATION_TARGET)
set points $::env(CHECK_UTILIZATION_POINTS)
set low [expr {$target - $points}]
set high [expr {$target + $points}]
# A design that misses the band holds a row of its own in the pending list, under the key that CHECK_UTILIZATION_PENDING
# names, with its figure at this stage ("46.26% routed") and a tolerance ("tolerance 0.25 points"). The rule then
# fails below the band and above the listed figure by more than the tolerance. Without such a row it fails outside the
# band. A row that lacks either figure fails the rule.
set key [expr {[info exists ::env(CHECK_UTILIZATION_PENDING)] ? $::env(CHECK_UTILIZATION_PENDING) : ""}]
set stage [expr {[info exists ::env(CHECK_UTILIZATION_STAGE)] ? $::env(CHECK_UTILIZATION_STAGE) : ""}]
set pending [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "$project/signoff/pending"}]
set band [format "utilization %.2f%%%s, band %s ± %s%%" $utilization [expr {$stage eq "" ? "" : " $stage"}] $target $points]
set rows {}
if {$key ne "" && [file exists $pending]} {
    set channel [open $pending]
    foreach line [split [read $channel] "\n"] {
        if {[lindex [split [string trim $line]] 0] eq $key} { lappend rows $line }
    }
    close $channel
}
if {$key eq "" || [llength $rows] == 0} {
    set note [expr {$key eq "" ? "" : ", no pending row $key in $pending"}]
    rule [expr {$utilization >= $low && $utilization <= $high}] "$band$note"
} elseif {$stage eq ""} {
    rule 0 "$band, pending row $key not read: no stage given (CHECK_UTILIZATION_STAGE)"
} elseif {[llength $rows] > 1} {
    rule 0 "$band, [llength $rows] pending rows $key, one expected"
} elseif {![regexp "(\\d+(?:\\.\\d+)?)% $stage" [lindex $rows 0] -> listed] ||
          ![regexp {tolerance (\d+(?:\.\d+)?) points} [lindex $rows 0] -> tolerance]} {
    rule 0 "$band, pending row $key unread: it must give \"N% $stage\" and \"tolerance N points\""
} else {
    set top [expr {$listed + $tolerance}]
    rule [expr {$utilization >= $low && $utilization <= $top}] \
        [format "%s, miss listed in pending row %s: not below %.2f%% and at most %.2f%% (%s%% and %s points)" \
             $band $key $low $top $listed $tolerance]
    if {$utilization >= $low && $utilization <= $high} {
        puts "check: note  the figure is within the band, and pending row $key can go"
    }
}

# macros: slot, orientation, inset, gaps and keep-out
rule [expr {[llength $macros] == 8}] "[llength $macros] SRAM macros"
set expected_orient {{MY R0 MY R0} {R180 MX R180 MX}}
set column_x [list [expr {[um [$core xMin]] + $edge_strip}]]
lappend column_x [expr {[lindex $column_x 0] + $macro_width + $address_gap}]
lappend column_x [expr {[lindex $column_x 1] + $macro_width + $entry_gap}]
lappend column_x [expr {[lindex $column_x 2] + $macro_width + $address_gap}]
set row_y [list [expr {[um [$core yMax]] - $edge_strip - $macro_height}] [expr {[um [$core yMin]] + $edge_strip}]]
foreach inst $macros {
    set name [$inst getName]
    set numbers [regexp -all -inline {\d+} $name]
    set index [lindex $numbers 0]
    set bank [expr {$index / 4}]
    set band [expr {$index % 4}]
    set box [$inst getBBox]
    set x [um [$box xMin]]
    set y [um [$box yMin]]
    rule [expr {abs($x - [lindex $column_x $band]) < 0.5 && abs($y - [lindex $row_y $bank]) < 0.5}] \
        [format "%s (bank %d band %d) at %.2f %.2f" $name $bank $band $x $y]
    rule [expr {[$inst getOrient] eq [lindex $expected_orient $bank $band]}] \
        "$name turned [$inst getOrient], port 0 to the channel and address edge to its gap"
    rule [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}}] "$name is fixed"
    set halo [expr {round($macro_halo * $dbu)}]
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set them [$other getBBox]
        if {[$them xMin] < [$box xMax] + $halo && [$them xMax] > [$box xMin] - $halo &&
            [$them yMin] < [$box yMax] + $halo && [$them yMax] > [$box yMin] - $halo} { incr intruders }
    }
    rule [expr {$intruders == 0}] "$name keep-out of $macro_halo um holds no cell ($intruders)"
}

# pins: edge of each port group
set die [$block getDieArea]
set gap_low [expr {[lindex $column_x 1] + $macro_width}]
set gap_high [lindex $column_x 2]
proc pin_edge {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {vccd1 vssd1}} continue
    if {[llength [$bterm getBPins]] == 0} { lappend misplaced "$name unplaced"; continue }
    set edge [pin_edge $bterm]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set centre [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[string match in_* $name]} {
        if {$edge ne "west"} { lappend misplaced "$name on $edge" }
    } elseif {[string match out_* $name]} {
        if {$edge ne "east"} { lappend misplaced "$name on $edge" }
    } elseif {$edge ne "south" || $centre < $gap_low || $centre > $gap_high} {
        lappend misplaced [format "%s on %s at %.1f" $name $edge $centre]
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $MAX_ROUTING_LAYER] getRoutingLevel]} {
                lappend misplaced "$name above $MAX_ROUTING_LAYER"
            }
        }
    }
}
rule [expr {[llength $misplaced] == 0}] "pins on their edges: in_* west, out_* east, the rest south in the centre gap [lrange $misplaced 0 5]"
rule [expr {$MAX_ROUTING_LAYER eq "met4" && $MIN_ROUTING_LAYER eq "met1"}] "signals route on $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER"

# scan chains, traced from scan_in to scan_out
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
# next element of a chain: the SCD pin or lockup latch that a net reaches through buffers, delay cells and
# pairs of inverters, which repair adds; else the scan_out port
proc chain_step {net chain} {
    set nets [list [list $net 0]]
    for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
        set further {}
        foreach item $nets {
            lassign $item net inverted
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]" && !$inverted} { return end }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {!$inverted && ($pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master]))} { return $inst }
                if {$pin ne "A"} continue
                if {[regexp {__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_} $master]} {
                    set out [[$inst findITerm X] getNet]
                    if {$out ne "NULL"} { lappend further [list $out $inverted] }
                } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_} $master]} {
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend further [list $out [expr {!$inverted}]] }
                }
            }
        }
        set nets $further
    }
    return ""
}
set lengths {}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set domains {}
    set names {}
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        set next [chain_step $net $chain]
        if {$next eq "end"} { set ended 1; break }
        if {$next eq ""} break
    if {[string match *dlxtn* [[$next getMaster] getName]]} {
            lappend domains lockup
        } else {
            lappend domains [clock_root [$next findITerm CLK]]
            lappend names [$next getName]
        }
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} break
    }
    set flops [llength $names]
    incr stitched $flops
    lappend lengths $flops
    rule $ended "chain $chain reaches scan_out\[$chain\] after $flops flops"
    set reg_count [llength [lsearch -all $domains reg_clk]]
    if {$chain < 7} {
        rule [expr {$reg_count == 0 && "lockup" ni $domains}] "chain $chain holds core_clk flops only"
    } else {
        set lockup [lsearch $domains lockup]
        set head [lrange $domains 0 [expr {$lockup - 1}]]
        set tail [lrange $domains [expr {$lockup + 1}] end]
        rule [expr {$lockup > 0 && [llength [lsearch -all -not $head reg_clk]] == 0 && "reg_clk" ni $tail}] \
            "chain 7 starts with its $reg_count reg_clk flops, then a lockup latch, then core_clk flops"
    }
    rule [expr {$flops > 0 && ![string match *first_stage* [lindex $names end]]}] \
        "chain $chain does not end on a synchronizer's first stage ([lindex $names end])"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match *__sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
rule [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chain lengths $lengths differ by one flop at most"
rule [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops are on a chain"

if {$failures} {
    puts "check: $failures rules failed"
    exit 1
}
puts "check: all rules pass"
