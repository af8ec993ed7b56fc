# Tie cells of the strips

# The rows between the macros and the core edge are closed to logic at placement, so the tie cells of the
# macro pins are put on a free site near their pin here and fixed. Each keeps one free site on both sides
# (npc.2). Repair must leave them alone: a tie that repair replaced was legalized into the channel, and
# its wire down to the south macro row broke the pin's slew limit.
set site [expr {round($site_width * $dbu)}]

# occupied spans by row, taps included
set occupied [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] eq $tie_master} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc tie_spot {x y width} {
    global occupied block site
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set distance_y [expr {abs([$box yMin] - $y)}]
        if {$distance_y > 40 * $site} continue
        set origin [lindex [$row getOrigin] 0]
        foreach step {0 -1 1 -2 2 -3 3 -4 4 -6 6 -8 8 -12 12 -16 16 -24 24 -32 32} {
            set try [expr {$origin + (($x - $origin) / $site + $step) * $site}]
            if {$try - $site < [$box xMin] || $try + $width + $site > [$box xMax]} continue
            set clear 1
            if {[dict exists $occupied [$box yMin]]} {
                foreach span [dict get $occupied [$box yMin]] {
                    if {$try - $site < [lindex $span 1] && $try + $width + $site > [lindex $span 0]} { set clear 0; break }
                }
            }
            if {!$clear} continue
            set cost [expr {abs($try - $x) + $distance_y}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $try [$box yMin] [$row getOrient]] }
            break
        }
    }
    return $best
}

# place and fix each tie of a macro pin
set fixed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} continue
    set macro_load 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        foreach load [$net getITerms] { if {[[[$load getInst] getMaster] isBlock]} { set macro_load 1 } }
    }
    if {!$macro_load} continue
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set spot [tie_spot [$box xMin] [$box yMin] $width]
    if {$spot eq ""} { error "strip ties: no free site near [$inst getName]" }
    lassign $spot cost x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
    dict lappend occupied $y [list [expr {$x - $site}] [expr {$x + $width + $site}]]
    incr fixed
}
puts "strip ties: $fixed tie cells of macro pins fixed on free sites"
