# Clock leaves beside the spare groups

# Writes one line per spare group and leaf for scripts/spare_leaves.py. The copies of a clock gate carry one
# enable, and the leaf drivers of a clock none, so a spare flop takes the clock that it needs from the
# nearest leaf of that gate or clock. Listed are, for each gate or clock with a clock pin within
# spare_leaf_reach of one of the group's flops, its nearest leaf, and the group's nearest core_clk leaf.
set corners typical
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/settings/spares.tcl
foreach name {spare_leaf_room spare_leaf_reach} {
    if {[info exists ::env([string toupper $name])]} { set $name $::env([string toupper $name]) }
    if {![info exists $name]} { error "spare leaves: $name is not set for this build" }
}

# Read the final layout and the typical corner's extracted wires
set database $::env(BUILD_DIR)/final.odb
set parasitics $::env(BUILD_DIR)/final_typical.spef
foreach file [list $database $parasitics] {
    if {![file exists $file]} { error "spare leaves: $file is missing" }
}
read_db $database
read_spef $parasitics
set CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $parasitics
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# Follow a net up through the tree's buffers, gates and leaf drivers to its clock port.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# spare flops: clock pin places by group
set groups {}
foreach {group corner_x corner_y} $spare_groups {
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match "spare_${group}_flop*" [$inst getName]]} continue
        lappend flops [pin_point [$inst findITerm CLK]]
    }
    if {[llength $flops] == 0} { error "spare leaves: no flops of group $group in the layout" }
    lappend groups $group $flops
}
puts "spare leaves: [expr {[llength $groups] / 2}] spare groups"

# Leaves: the output nets of the clock gates and of the leaf drivers, each with its source, the gate that
# it copies or the clock of a leaf driver.
set leaves {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
        set output [$inst findITerm GCLK]
        set source [regsub {_copy\d+$} [$inst getName] ""]
    } elseif {[string match clock_leaf_* [$inst getName]]} {
        set output [$inst findITerm X]
        set source ""
    } else {
        continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set points [list [pin_point $output]]
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend points [pin_point $iterm]
        incr sinks
    }
    set clock [clock_port $net]
    if {$source eq ""} { set source "leaf drivers of $clock" }
    lappend leaves [list $inst $net $points $sinks $clock $source]
}
puts "spare leaves: [llength $leaves] clock leaves"

# Return the figures of a leaf at the typical corner: load in pF (pins and wire), the driver's input slew, its
# output slew and the worst slew at the leaf's clock pins, in ns.
proc leaf_figures {inst net} {
    set name [$net getName]
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL" || $sta_net eq ""} { error "spare leaves: the timer has no net $name" }
    set pins [expr {[$sta_net pin_capacitance [sta::cmd_corner] max] * 1e12}]
    set wire [expr {[$sta_net wire_capacitance [sta::cmd_corner] max] * 1e12}]
    set input_pin [expr {[$inst findITerm CLK] eq "NULL" ? "A" : "CLK"}]
    set output_pin [expr {[$inst findITerm GCLK] eq "NULL" ? "X" : "GCLK"}]
    set input_slew [get_property [get_pins [$inst getName]/$input_pin] slew_max]
    set output_slew [get_property [get_pins [$inst getName]/$output_pin] slew_max]
    set sink_slew 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
        if {$slew > $sink_slew} { set sink_slew $slew }
    }
    list $pins $wire $input_pin $output_pin $input_slew $output_slew $sink_slew
}

# Pick the leaves of each group and write their figures.
set table [open $::env(SPARE_LEAF_TABLE) w]
puts $table [format "# room %.4f pF, reach %.1f um, groups %s" $spare_leaf_room $spare_leaf_reach \
    [join [dict keys $groups]]]
puts $table [join {group leaf driver master clock distance sinks pin_cap wire_cap input_pin output_pin input_slew
    output_slew sink_slew reason} "\t"]
foreach {group flops} $groups {
    set picked [dict create]
    set nearest ""
    foreach leaf $leaves {
        lassign $leaf inst net points sinks clock source
        set distance Inf
        foreach point $points {
            foreach flop $flops {
                set span [expr {abs([lindex $point 0] - [lindex $flop 0]) + abs([lindex $point 1] - [lindex $flop 1])}]
                if {$span < $distance} { set distance $span }
            }
        }
        if {![dict exists $picked $source] || $distance < [lindex [dict get $picked $source] 0]} {
            dict set picked $source [list $distance $leaf]
        }
        if {$clock eq "core_clk" && ($nearest eq "" || $distance < [lindex $nearest 0])} {
            set nearest [list $distance $leaf]
        }
    }
    if {$nearest eq ""} { error "spare leaves: group $group has no core_clk leaf" }
    set listed 0
    foreach item [lsort -real -index 0 [dict values $picked]] {
        lassign $item distance leaf
        lassign $leaf inst net points sinks clock source
        set reasons {}
        if {$distance <= $spare_leaf_reach} { lappend reasons reach }
        if {$net eq [lindex $nearest 1 1]} { lappend reasons nearest }
        if {![llength $reasons]} continue
        puts $table [join [concat [list $group [$net getName] [$inst getName] [[$inst getMaster] getName] $clock] \
            [format %.1f $distance] $sinks [leaf_figures $inst $net] [list [join $reasons ", "]]] "\t"]
        incr listed
    }
    puts [format "spare leaves: group %s, %d leaves, nearest core_clk leaf %s at %.1f um" $group $listed \
        [[lindex $nearest 1 1] getName] [lindex $nearest 0]]
}
close $table
puts "spare leaves: wrote $::env(SPARE_LEAF_TABLE)"
