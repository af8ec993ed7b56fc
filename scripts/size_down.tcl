# Size down on slack

# Repair sizes cells up for the worst paths of a class, and many of them end on paths with slack to spare.
# Each logic cell whose output has more than size_down_slack of setup slack takes the next smaller size of
# its kind. Buffers and inverters keep their size, since repair placed them for slew and load. Cells whose output then falls under size_down_keep, or whose output slew passes
# size_down_slew, take their size back, until no cell falls under it. Hold is repaired afterwards.
set block [ord::get_db_block]

proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    return $area
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return ""
}

# smaller sizes of each kind in the library, largest first
set sizes [dict create]
foreach master [get_lib_cells */sky130_fd_sc_hd__*] {
    set name [get_name $master]
    if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $name -> kind size]} continue
    if {[lsearch -exact [dict keys $sizes] $kind] < 0} { dict set sizes $kind {} }
    dict lappend sizes $kind $size
}
proc smaller_master {name} {
    if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $name -> kind size]} { return "" }
    set best ""
    foreach other [dict get $::sizes $kind] {
        if {$other >= $size || $other < 1} continue
        if {$best eq "" || $other > $best} { set best $other }
    }
    if {$best eq ""} { return "" }
    set master [[ord::get_db] findMaster "${kind}_$best"]
    if {$master eq "NULL"} { return "" }
    foreach pattern $::dont_use {
        if {[string match $pattern [$master getName]]} { return "" }
    }
    return $master
}

# size down every logic cell with slack to spare
set area_before [cell_area]
set changed {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [$inst isFixed]} continue
    set name [[$inst getMaster] getName]
    if {[regexp {clk|dlclkp|dlygate|tapvpwrvgnd|fill|decap|conb|diode|__buf_|__inv_} $name]} continue
    set master [smaller_master $name]
    if {$master eq ""} continue
    set pin [output_pin $inst]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack < $size_down_slack} continue
    lappend changed [list $inst [$inst getMaster] $master]
}
foreach item $changed { [lindex $item 0] swapMaster [lindex $item 2] }
estimate_parasitics -global_routing
puts [format "size down: %d cells one size smaller, worst setup %.3f ns" [llength $changed] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# take back the sizes of cells that now fall under the slack kept or pass the slew limit
for {set round 0} {$round < 10} {incr round} {
    set kept {}
    set back {}
    foreach item $changed {
        set pin [output_pin [lindex $item 0]]
        set slack [get_property $pin slack_max]
        set slew [get_property $pin slew_max]
        if {$slack ne "INF" && ($slack < $size_down_keep || $slew > $size_down_slew)} {
            lappend back $item
        } else {
            lappend kept $item
        }
    }
    foreach item $back { [lindex $item 0] swapMaster [lindex $item 1] }
    set restored [llength $back]
    set changed $kept
    estimate_parasitics -global_routing
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "size down: round %d took back %d sizes, worst setup %.3f ns" $round $restored $worst]
    if {!$restored} break
}
puts [format "size down: %d cells smaller, cell area %.0f to %.0f um2" [llength $changed] $area_before [cell_area]]
