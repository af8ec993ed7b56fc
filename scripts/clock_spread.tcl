# Clock arrival spread

set project $::env(PROJECT_DIR)
source $project/flow/settings/design.tcl
set corner $::env(SPREAD_CORNER)
set def_file $::env(SPREAD_DEF)
set spef_file $::env(SPREAD_SPEF)
set table $::env(SPREAD_TABLE)
puts "clock spread: $corner corner, func mode, $def_file with $spef_file"

# Print the reason and exit 1
proc fail {message} {
    puts "clock spread: FAIL, $message"
    exit 1
}

foreach file [list $def_file $spef_file] {
    if {![file readable $file]} { fail "cannot read $file" }
}
if {![info exists ${corner}_lib]} { fail "no library for corner $corner" }

# Read the design and parasitics
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [set ${corner}_lib]
read_liberty $sram_lib
read_def $def_file
read_spef $spef_file

# Read the constraints, then the SPEF again as sign-off does. The port budgets ask for arrivals while the
# SDC is read, and the timer keeps the nets' reduced models from then on.
set ::clock_tree_built 1
read_sdc $project/[expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/func.sdc
read_spef $spef_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# List the drivers without parasitics, to be judged once the clock nets are known.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    fail "cannot read the parasitic annotation report"
}
set unannotated [dict create]
foreach line [lrange [split $annotation \n] 1 end] {
    if {[string match "Found *" $line]} break
    if {[string trim $line] ne ""} { dict set unannotated [string trim $line] 1 }
}
if {[dict size $unannotated] != $count} { fail "read [dict size $unannotated] of $count unannotated drivers" }

# Take an arrival midway between early and late with the derates in, as sign-off does for the port
# budgets.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} { fail "no clock arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2.0}
}

# Return the clock input of the cell that drives the pin's net, or an empty list at the port.
proc clock_input {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { fail "[get_full_name $pin] has no net" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return {} }
    dict set ::clock_drivers [get_full_name $driver] 1
    set cell [get_cells -of_objects $driver]
    foreach name {CLK A} {
        set input [get_pins -quiet [get_full_name $cell]/$name]
        if {$input ne ""} { return $input }
    }
    fail "no clock input on [get_full_name $cell]"
}

# Trace each core_clk clock pin back to its sink and tap. Clock gates are sinks, not clock pins.
set units {u_writer u_store u_estimator u_solver u_output u_regport u_regfile}
set rows {}
set sink_kinds [dict create]
set clock_drivers [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match *dlclkp* [get_property $cell ref_name]]} continue
    # An SRAM read port's clock can be tied off.
    if {![llength [get_property $pin clocks]]} continue

    set sink [clock_input $pin]
    if {$sink eq ""} { fail "$name hangs on the port" }
    set sink_cell [get_cells -of_objects $sink]
    dict incr sink_kinds [get_property $sink_cell ref_name]
    set tap_output ""
    set step [clock_input $sink]
    while {$step ne ""} {
        set upstream [get_cells -of_objects $step]
        if {[string match clock_tap_* [get_full_name $upstream]]} {
            set tap_output [get_pins [get_full_name $upstream]/X]
            break
        }
        set step [clock_input $step]
    }
    if {$tap_output eq ""} { fail "$name reaches the port without a tap" }

    set at_tap [arrival $tap_output]
    set at_sink [arrival $sink]
    set at_pin [arrival $pin]
    set group top
    if {[get_property $cell ref_name] eq $sram_master} {
        set group sram
    } else {
        foreach unit $units {
            if {[string match "$unit.*" $name]} { set group $unit; break }
        }
    }
    lappend rows [list $group [get_full_name $pin] $at_tap [expr {$at_sink - $at_tap}] [expr {$at_pin - $at_sink}] $at_pin \
        [get_full_name $upstream] [get_full_name $sink_cell]]
}
if {![llength $rows]} { fail "no core_clk clock pin found" }
set bare [lmap driver [dict keys $clock_drivers] { if {![dict exists $unannotated $driver]} continue; set driver }]
if {[llength $bare]} { fail "[llength $bare] clock nets without parasitics, such as [lindex $bare 0]" }
puts "clock spread: $count unannotated drivers, none on the clock"
puts "clock spread: [llength $rows] clock pins traced, sinks by cell: $sink_kinds"

# Write the rows of one group. A part's share is its covariance with the total over the total's
# variance, so the three shares add up to one where the spreads do not.
proc summary {channel label rows} {
    set parts {"port to tap" "tap to sink" "sink to pin" "total"}
    set earliest [lindex [lsort -real -index 5 $rows] 0]
    set latest [lindex [lsort -real -index 5 $rows] end]
    set count [llength $rows]
    set totals [lmap row $rows { lindex $row 5 }]
    set total_mean [expr {[tcl::mathop::+ {*}$totals] / $count}]
    set total_variance 0.0
    foreach total $totals { set total_variance [expr {$total_variance + ($total - $total_mean) ** 2}] }
    foreach part $parts column {2 3 4 5} {
        set values [lmap row $rows { lindex $row $column }]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
        set square 0.0
        set product 0.0
        foreach value $values total $totals {
            set square [expr {$square + ($value - $mean) ** 2}]
            set product [expr {$product + ($value - $mean) * ($total - $total_mean)}]
        }
        set share [expr {$total_variance > 0 ? $product / $total_variance : 0.0}]
        puts $channel [format "%-12s %5d  %-12s %7.3f %7.3f %7.3f %7.3f %7.3f %6.2f   %7.3f %7.3f" $label $count $part \
            $low $high [expr {$high - $low}] $mean [expr {sqrt($square / $count)}] $share \
            [lindex $earliest $column] [lindex $latest $column]]
    }
    return [list $earliest $latest]
}

# Write the table by group
set channel [open $table w]
puts $channel "core_clk arrival by tree part, $corner corner, func mode, midway between early and late"
puts $channel "layout $def_file"
puts $channel "parasitics $spef_file"
puts $channel ""
puts $channel [format "%-12s %5s  %-12s %7s %7s %7s %7s %7s %6s   %7s %7s" group pins part min_ns max_ns spread mean sigma \
    share earliest latest]
set ends {}
foreach label [concat block $units top sram] {
    set members [expr {$label eq "block" ? $rows : [lsearch -all -inline -index 0 $rows $label]}]
    if {![llength $members]} continue
    lappend ends $label [summary $channel $label $members]
}

# Add the earliest and latest pins
puts $channel ""
foreach {label pair} $ends {
    if {$label ni {block u_estimator}} continue
    foreach kind {earliest latest} row $pair {
        lassign $row group pin tap_part tree_part sink_part total tap sink
        puts $channel [format "%-12s %-8s %7.3f = %6.3f + %6.3f + %6.3f  %s via %s, %s" $label $kind $total $tap_part \
            $tree_part $sink_part $pin $tap $sink]
    }
}

# Add each tap with its trunk
puts $channel ""
puts $channel [format "%-14s %-20s %9s %8s %8s %8s %6s %8s %8s" tap trunk trunk_out tap_in slew_in tap_out pins min_ns \
    max_ns]
set taps [dict create]
foreach row $rows { dict lappend taps [lindex $row 6] [lindex $row 5] }
foreach tap [lsort -dictionary [dict keys $taps]] {
    set input [get_pins $tap/A]
    set trunk_output [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set totals [dict get $taps $tap]
    puts $channel [format "%-14s %-20s %9.3f %8.3f %8.3f %8.3f %6d %8.3f %8.3f" $tap \
        [get_full_name [get_cells -of_objects $trunk_output]] [arrival $trunk_output] [arrival $input] \
        [get_property $input slew_max_rise] [arrival [get_pins $tap/X]] [llength $totals] \
        [tcl::mathfunc::min {*}$totals] [tcl::mathfunc::max {*}$totals]]
}
close $channel

# Write every pin when asked to
if {[info exists ::env(SPREAD_PINS)]} {
    set channel [open $::env(SPREAD_PINS) w]
    puts $channel [join {group pin port_to_tap tap_to_sink sink_to_pin total tap sink} \t]
    foreach row $rows {
        lassign $row group pin tap_part tree_part sink_part total tap sink
        puts $channel [join [list $group $pin [format %.6f $tap_part] [format %.6f $tree_part] [format %.6f $sink_part] \
            [format %.6f $total] $tap $sink] \t]
    }
    close $channel
    puts "clock spread: wrote $::env(SPREAD_PINS)"
}

# Print the table a line at a time. A single large puts came out with a few bytes repeated.
set channel [open $table]
foreach line [split [string trimright [read $channel]] \n] { puts $line }
close $channel
puts "clock spread: wrote $table"
