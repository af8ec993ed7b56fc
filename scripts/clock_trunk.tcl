# Clock trunk along the channel

# Needs split_group, sink_item and group_centre from scripts/clock_gate_split.tcl.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $clock_tap_buffer]
set leaf_master [[ord::get_db] findMaster $clock_leaf_buffer]

set clock_cells {}
proc place_clock_cell {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::clock_cells [$inst getName]
}

proc connect_clock_cell {inst input output_name} {
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create [ord::get_db_block] $output_name]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# Give the registers and SRAM pins that hang on a clock port directly a leaf driver per group, so that
# every sink of the trees below sits one cell above its registers, as the clock gates do. The trees are
# then built without looking behind their sinks.
set leaves 0
foreach clock_port {core_clk reg_clk} {
    set net [[$block findBTerm $clock_port] getNet]
    set free {}
    foreach iterm [$net getITerms] {
        if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} continue
        lappend free [sink_item $iterm]
    }
    foreach group [split_group $free $gate_load_limit] {
        set driver [odb::dbInst_create $block $leaf_master "clock_leaf_$leaves"]
        set leaf_net [connect_clock_cell $driver $net "${clock_port}_leaf_$leaves"]
        foreach item $group {
            [lindex $item 0] disconnect
            [lindex $item 0] connect $leaf_net
        }
        place_clock_cell $driver {*}[group_centre $group]
        incr leaves
    }
}

# Cut core_clk's sinks into groups of equal count from west to east, one tap each.
set port [$block findBTerm core_clk]
set clock_net [$port getNet]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set sinks {}
foreach iterm [$clock_net getITerms] { lappend sinks [sink_item $iterm] }
set sinks [lsort -integer -index 1 $sinks]
set count [llength $sinks]
set groups {}
for {set tap 0} {$tap < $clock_taps} {incr tap} {
    lappend groups [lrange $sinks [expr {$tap * $count / $clock_taps}] [expr {($tap + 1) * $count / $clock_taps - 1}]]
}

# Drive each half of the channel from trunk buffers beside the port, at the foot of the centre gap, each with
# its own run of taps, nearest first. The port's wire stays short, and each trunk net runs up the gap and
# along the channel to its taps. One buffer for a whole half gave 0.82 ns of slew at its taps at ss, so the
# taps of a half are shared out between clock_trunks_per_side buffers, the nearest taps to the first.
set trunk_y [expr {[[$block getCoreArea] yMin] + round(($edge_strip + $macro_halo) * $dbu)}]
set sides {}
set number 0
foreach group $groups {
    lassign [group_centre $group] x y
    set side [expr {$x < $port_x ? "west" : "east"}]
    dict lappend sides $side [list $number $x $y $group]
    incr number
}
set tap_nets {}
set trunk_count 0
foreach side {west east} offset {-1 1} {
    set taps [lsort -integer -index 1 [dict get $sides $side]]
    if {$side eq "west"} { set taps [lreverse $taps] }
    set count [llength $taps]
    for {set trunk 0} {$trunk < $clock_trunks_per_side} {incr trunk} {
        set name "clock_trunk_${side}_$trunk"
        set driver [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_trunk_buffers $trunk]] $name]
        set trunk_net [connect_clock_cell $driver $clock_net "core_clk_trunk_${side}_$trunk"]
        place_clock_cell $driver [expr {$port_x + $offset * round((4 + 12 * $trunk) * $dbu)}] $trunk_y
        incr trunk_count

        # Put each tap at the centre of its sinks and move the sinks onto it.
        foreach item [lrange $taps [expr {$trunk * $count / $clock_trunks_per_side}] \
                [expr {($trunk + 1) * $count / $clock_trunks_per_side - 1}]] {
            lassign $item number x y group
            set tap [odb::dbInst_create $block $tap_master "clock_tap_$number"]
            set net [connect_clock_cell $tap $trunk_net "core_clk_tap_$number"]
            foreach sink $group {
                [lindex $sink 0] disconnect
                [lindex $sink 0] connect $net
            }
            place_clock_cell $tap $x $y
            lappend tap_nets [$net getName]
            puts [format "clock trunk: tap %d (%s) with %d sinks at %.0f %.0f um" $number $name [llength $group] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
    }
}

# Keep the trunk, the leaf drivers and the clock gates from repair. It downsized a tenth of the gates to
# sdlclkp_1, whose slower edges spread the arrivals behind them.
foreach inst [$block getInsts] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} { lappend clock_cells [$inst getName] }
}
set_dont_touch [get_cells $clock_cells]
puts "clock trunk: $leaves leaf drivers, [llength $tap_nets] taps on $trunk_count trunk buffers"
