# SRAM address drivers

# Put one strong buffer beside each port 0 address pin of every SRAM, so that the pin sees the slew of a
# short wire. The buffers are placed in free sites next to the pin and kept FIRM with dont_touch.

set driver_master [[ord::get_db] findMaster $address_driver]
set driver_width [$driver_master getWidth]
set row_height [$driver_master getHeight]
set halo [expr {round($macro_halo * $dbu)}]

# free sites by row: taps and ties already stand
set taken {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    # a tie cell keeps one free site on both sides (npc.2)
    set pad [expr {[[$inst getMaster] getName] eq $tie_master ? 460 : 0}]
    dict lappend taken [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
}

proc row_at {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} { return $row }
    }
    return ""
}

proc free_spot {block x y width} {
    global taken
    set site 460
    foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6 -8 8 -10 10 -12 12 -16 16 -20 20} {
        set try [expr {$x + $step * $site}]
        set row [row_at $block $try $y]
        if {$row eq ""} continue
        set box [$row getBBox]
        set origin [lindex [$row getOrigin] 0]
        set try [expr {$origin + (($try - $origin) / $site) * $site}]
        if {$try < [$box xMin] || $try + $width > [$box xMax]} continue
        set clear 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {$try < [lindex $span 1] && $try + $width > [lindex $span 0]} { set clear 0; break }
            }
        }
        if {$clear} {
            dict lappend taken $y [list $try [expr {$try + $width}]]
            return [list $try $y [$row getOrient]]
        }
    }
    return ""
}

set core_box [$block getCoreArea]
set row_base [$core_box yMin]
set drivers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match {addr0*} $pin]} continue
        if {[$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]

        # west or east edge: same row as the pin, outside the halo; south or north edge: the row past the halo
        if {$px <= [$macro xMin] + 2000} {
            set x [expr {[$macro xMin] - $halo - $driver_width}]
            set y [expr {$row_base + (($py - $row_base) / $row_height) * $row_height}]
        } elseif {$px >= [$macro xMax] - 2000} {
            set x [expr {[$macro xMax] + $halo}]
            set y [expr {$row_base + (($py - $row_base) / $row_height) * $row_height}]
        } elseif {$py <= [$macro yMin] + 2000} {
            set x [expr {$px - $driver_width / 2}]
            set y [expr {$row_base + (([$macro yMin] - $halo - $row_base) / $row_height - 1) * $row_height}]
        } else {
            set x [expr {$px - $driver_width / 2}]
            set y [expr {$row_base + (([$macro yMax] + $halo - $row_base) / $row_height + 1) * $row_height}]
        }
        set spot [free_spot $block $x $y $driver_width]
        if {$spot eq ""} { error "address driver: no free site beside [$inst getName]/$pin" }

        set load [sta::find_pin "[$inst getName]/$pin"]
        set buffer [insert_buffer -buffer_cell $address_driver -load_pins $load \
            -buffer_name "address_driver_$drivers" -net_name "address_pin_$drivers"]
        set driver [$block findInst [get_full_name $buffer]]
        $driver setOrient [lindex $spot 2]
        $driver setLocation {*}[lrange $spot 0 1]
        $driver setPlacementStatus FIRM
        set_dont_touch $buffer
        incr drivers
    }
}
puts "address driver: $drivers drivers placed beside the SRAM address pins"
