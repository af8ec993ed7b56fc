# Spare cells

# Each group of spare_rows is placed at its corner from spare_groups, two rows high, and fixed before global
# placement. Inputs go to the group's tie cell (resets to its high output, all else to its low output), and
# outputs stay open. Repair, tie handling and the scan stitcher skip every cell named spare_*. The flops are
# not marked dont_touch, because the clock tree builder stops on a dont_touch flop, but nothing reaches them.
source $::env(FLOW_DIR)/settings/spares.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]

# occupied spans by row
set spare_occupied [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend spare_occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# rows by their lower edge
set spare_rows_by_y [dict create]
foreach row [$block getRows] {
    dict lappend spare_rows_by_y [[$row getBBox] yMin] $row
}
set row_edges [lsort -integer [dict keys $spare_rows_by_y]]

proc spare_row_at {y x} {
    global spare_rows_by_y
    foreach row [dict get $spare_rows_by_y $y] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax]} { return $row }
    }
    error "spare cells: no row at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# first free site at or after x in the row at y for a cell of this width, with the padding that it needs
proc spare_spot {row y x width padding} {
    global spare_occupied site
    set origin [lindex [$row getOrigin] 0]
    set try [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
    while {$try + $width + $padding <= [[$row getBBox] xMax]} {
        set clear 1
        if {[dict exists $spare_occupied $y]} {
            foreach span [dict get $spare_occupied $y] {
                if {$try - $padding < [lindex $span 1] && $try + $width + $padding > [lindex $span 0]} {
                    set clear 0
                    set try [expr {$origin + (([lindex $span 1] + $padding - $origin + $site - 1) / $site) * $site}]
                    break
                }
            }
        }
        if {$clear} { return $try }
    }
    error "spare cells: row at [expr {$y / 1000.0}] is full after [expr {$x / 1000.0}]"
}

# place, fix and tie each group
set spare_count 0
set spare_area 0.0
foreach {group corner_x corner_y} $spare_groups {
    set x [expr {round($corner_x * $dbu)}]
    set y [expr {round($corner_y * $dbu)}]
    set first [lsearch -integer -bisect $row_edges $y]
    if {$first < 0 || [lindex $row_edges $first] != $y} { incr first }
    set low [odb::dbNet_create $block "spare_${group}_low"]
    set high [odb::dbNet_create $block "spare_${group}_high"]
    set cells {}
    foreach row_cells $spare_rows row_index {0 1} {
        set row_y [lindex $row_edges [expr {$first + $row_index}]]
        set row [spare_row_at $row_y $x]
        set cursor $x
        foreach {cell role count} $row_cells {
            set master [$db findMaster $spare_library$cell]
            if {$master eq "NULL"} { error "spare cells: no cell $spare_library$cell" }
            set padding [expr {$cell eq "conb_1" ? $site : 0}]
            for {set k 0} {$k < $count} {incr k} {
                set name [expr {$count > 1 ? "spare_${group}_${role}_$k" : "spare_${group}_$role"}]
                set spot [spare_spot $row $row_y $cursor [$master getWidth] $padding]
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient [$row getOrient]
                $inst setLocation $spot $row_y
                $inst setPlacementStatus FIRM
                dict lappend spare_occupied $row_y [list [expr {$spot - $padding}] [expr {$spot + [$master getWidth] + $padding}]]
                set cursor [expr {$spot + [$master getWidth] + $padding}]
                lappend cells $inst
                set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                incr spare_count
            }
        }
    }

    # tie the inputs
    set tie [$block findInst "spare_${group}_tie"]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "RESET_B"} { $iterm connect $high } else { $iterm connect $low }
        }
    }

    # keep repair and tie handling off the group, flops aside
    foreach inst $cells {
        if {![string match *__sdf* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    puts [format "spare cells: group %s at %.2f %.2f, %d cells" $group [expr {$x / double($dbu)}] \
        [expr {[lindex $row_edges $first] / double($dbu)}] [llength $cells]]
}
puts [format "spare cells: %d cells in %d groups, %.0f um2" $spare_count [expr {[llength $spare_groups] / 3}] $spare_area]
