# Placement

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/floorplan.tcl
source $::env(FLOW_DIR)/settings/place.tcl

read_db $::env(BUILD_DIR)/2_floorplan.odb
set CORE_PERIOD $::env(CORE_PERIOD)
read_constraints
set_layout_rc
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# soft blockages over the gaps between macro columns and in front of their mouths
if {$gap_blockages} {
    set macro_rows [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend macro_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    set mouth [expr {round($gap_mouth_depth * $dbu)}]
    dict for {y macros} $macro_rows {
        set macros [lsort -integer -index 0 $macros]
        foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
            set blockage [odb::dbBlockage_create $block [lindex $left 1] [lindex $left 2] [lindex $right 0] [lindex $left 3]]
            $blockage setSoft
            # the mouth lies on the channel side of the row: above the south row, below the north row
            if {[lindex $left 2] < [[$block getCoreArea] yCenter]} {
                set blockage [odb::dbBlockage_create $block [lindex $left 1] [lindex $left 3] [lindex $right 0] [expr {[lindex $left 3] + $mouth}]]
            } else {
                set blockage [odb::dbBlockage_create $block [lindex $left 1] [expr {[lindex $left 2] - $mouth}] [lindex $right 0] [lindex $left 2]]
            }
            $blockage setSoft
        }
    }
    puts "flow: soft blockages over the gaps between macro columns and their mouths"
}

close_strips

# global placement, timing driven where it converges
set_placement_padding -masters $tie_master -left 1 -right 1
set place_args [list -density $place_density -pad_left 0 -pad_right 0]
if {$routability_driven} { lappend place_args -routability_driven }
if {[info exists placement_repair_overflow]} { lappend place_args -keep_resize_below_overflow $placement_repair_overflow }
set started [clock seconds]
if {$timing_driven && [catch {global_placement -timing_driven {*}$place_args} message]} {
    puts "flow: timing-driven global placement failed ($message), placing without timing"
    global_placement {*}$place_args
} elseif {!$timing_driven} {
    global_placement {*}$place_args
}
puts "flow: global placement took [expr {[clock seconds] - $started}] s"

# Move the first flops of the reset ports next to their pins at the mouth of the centre gap. A reset port
# has a budget of 10 ns in a 12.5 ns cycle, which leaves about 1.4 ns for the way from the pin.
foreach pattern $reset_flops {
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set pin [[$block findBTerm [dict get $reset_ports $pattern]] getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {[[$block getCoreArea] yMin] + round(($edge_strip + $macro_height + $reset_flop_inset) * $dbu)}]
        $inst setLocation $x $y
    }
}

# scan chains by location
source $::env(PROJECT_DIR)/scripts/scan_stitch.tcl
check_constrained

# Give every port that switches a buffer of its own, as sign-off asks.
buffer_ports

# Repair with scan_en and test_mode free, so that the scan enable gets its buffer tree and shift paths are
# seen; sign-off's modes hold them by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 $tie_master/LO
repair_tie_fanout -separation 1 $tie_master/HI

# setup repair with margin for the wires and the clock tree to come, in the functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $placed_setup_margin

# legalize
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
optimize_mirroring
open_strips
check_placement -verbose
global_connect

# cell area for the utilization of the floorplan
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
set core [$block getCoreArea]
set free [expr {[$core dx] * [$core dy] / double($dbu * $dbu) - $macro_area}]
puts [format "flow: cell area %.0f um2 (taps included), free core area %.0f um2, utilization %.1f%%" \
    $cell_area $free [expr {100.0 * $cell_area / $free}]]
puts [format "flow: channel for 45%%: %.1f um" \
    [expr {($cell_area / 0.45 + $macro_area) / ([$core dx] / double($dbu)) - 2 * $macro_height - 2 * $edge_strip}]]

save_stage 3_place
