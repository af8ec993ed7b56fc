# Timing ECO pass

set corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/floorplan.tcl
source $::env(FLOW_DIR)/settings/groute.tcl
source $::env(FLOW_DIR)/settings/route.tcl
source $::env(FLOW_DIR)/settings/views.tcl
source $::env(PROJECT_DIR)/eco/settings.tcl

set mode $::env(ECO_MODE)
set out $::env(ECO_OUT)
file mkdir $out
read_db $::env(ECO_START)
set block [ord::get_db_block]
puts "eco: $mode pass on $::env(ECO_START)"

proc read_parasitics {files} {
    dict for {corner file} $files { read_spef -corner $corner $file }
}

# Cells by name with master, place and orientation. Fill is left out: it is placed again around every
# change.
proc cell_table {} {
    set table [dict create]
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *__fill_* $master]} continue
        dict set table [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $table
}

# A cell that is resized and moved counts under both, as the sign-off's frozen figures count it.
proc compare_cells {before after} {
    set changes [dict create added {} removed {} resized {} moved {}]
    dict for {name cell} $after {
        if {![dict exists $before $name]} { dict lappend changes added $name; continue }
        set old [dict get $before $name]
        if {[lindex $old 0] ne [lindex $cell 0]} { dict lappend changes resized $name }
        if {[lrange $old 1 end] ne [lrange $cell 1 end]} { dict lappend changes moved $name }
    }
    dict for {name cell} $before {
        if {![dict exists $after $name]} { dict lappend changes removed $name }
    }
    return $changes
}

proc change_counts {changes} {
    join [lmap kind {added resized moved removed} { format "%s %d" $kind [llength [dict get $changes $kind]] }] ", "
}

proc change_total {changes} {
    expr {[llength [dict get $changes added]] + [llength [dict get $changes resized]] +
          [llength [dict get $changes moved]] + [llength [dict get $changes removed]]}
}

# The clock network from the clock ports through buffers, inverters and gates: its cells, its sinks (flops,
# latches and macros, whose pins the clock wires reach) and its nets.
proc clock_network {} {
    set cells [dict create]
    set sinks [dict create]
    set nets [dict create]
    set pending [lmap port {core_clk reg_clk} { [$::block findBTerm $port] getNet }]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp $::clock_cell_pattern [[$inst getMaster] getName]]} {
                dict set sinks [$inst getName] $inst
                continue
            }
            dict set cells [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    list $cells $sinks $nets
}

# Register of a pin name, without the pin, the flop suffix and the bit.
proc register_of {name} {
    regsub {/[^/]+$} $name {} name
    regsub {\$_[A-Z0-9_]+$} $name {} name
    regsub {\[\d+\]$} $name {} name
    return $name
}

proc path_class {start end} {
    if {[string first / $start] < 0 || [string first / $end] < 0} { return port }
    if {[string match u_store.u_sram*.u_macro/* $start]} { return sram_read }
    if {[regexp {^u_store\.(gen_column|partner_data|drain_data)} $start]} { return read_bus }
    if {[regexp {^u_solver\.u_(cordic|divider)\.} $end]} { return cordic_divider }
    if {[string match u_estimator.* $end] && [register_of $start] eq [register_of $end]} { return accumulator }
    return other
}

# Write the ends under the margins, by class, and return their counts.
proc report_ends {label} {
    set file $::out/ends_$label.txt
    set channel [open $file w]
    set counts [dict create setup 0 hold 0 electrical 0]
    set classes [dict create]
    foreach {side corners margin} [list max slow $::eco_setup_margin min $::corners $::eco_hold_margin] {
        foreach corner $corners {
            set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
            foreach path $paths {
                set start [get_full_name [get_property $path startpoint]]
                set end [get_full_name [get_property $path endpoint]]
                if {$side eq "max"} {
                    set class [path_class $start $end]
                    dict incr counts setup
                } else {
                    set class [expr {$::mode eq "shift" ? "hold_shift_$corner" : "hold_$corner"}]
                    dict incr counts hold
                }
                dict incr classes $class
                puts $channel [format "%-18s %8.3f  %s -> %s" $class [get_property $path slack] $start $end]
            }
        }
    }
    set slew [sta::max_slew_violation_count]
    set load [sta::max_capacitance_violation_count]
    set fanout [sta::max_fanout_violation_count]
    dict set counts electrical [expr {$slew + $load + $fanout}]
    puts $channel [format "slew %d, load %d, fanout %d over their limits" $slew $load $fanout]
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::out/electrical_$label.txt

    puts [format "eco: %s, %s mode at %s ns, worst setup %.3f ns (slow), worst hold %.3f ns" $label $::mode \
        $::period [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts [format "eco: %s, %d setup ends under %.2f ns, %d hold ends under %.2f ns, %d slew or load violations" \
        $label [dict get $counts setup] $::eco_setup_margin [dict get $counts hold] $::eco_hold_margin \
        [dict get $counts electrical]]
    dict for {class count} $classes { puts [format "eco: %s,   %-18s %d" $label $class $count] }
    return $counts
}

# Read the start's parasitics once before the constraints, so that the port budgets count from the routed
# clock arrivals, and once after them, because a load set after a SPEF is timed wrongly until it is read
# again.
set start_spef [dict create slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)]
set constraints [dict create func $::env(PROJECT_DIR)/eco/func.sdc shift $::env(PROJECT_DIR)/constraints/shift.sdc]
set_layout_rc
read_parasitics $start_spef
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc [dict get $constraints $mode]
set text [utl::teeStringEnd]
if {[regexp -line -nocase {^\[?warning} $text]} { error "eco: warnings while reading [dict get $constraints $mode]" }
set_propagated_clock [all_clocks]
read_parasitics $start_spef
set period [format %.3f [get_property [get_clocks core_clk] period]]

# write or read the base's cell table
set start_cells [cell_table]
if {$::env(ECO_START) eq $::env(ECO_BASE_DB)} {
    set channel [open $::env(ECO_BASE_CELLS) w]
    dict for {name cell} $start_cells { puts $channel [list $name {*}$cell] }
    close $channel
    set base_cells $start_cells
} else {
    set base_cells [dict create]
    set channel [open $::env(ECO_BASE_CELLS)]
    while {[gets $channel line] >= 0} { dict set base_cells [lindex $line 0] [lrange $line 1 end] }
    close $channel
}
puts "eco: [dict size $base_cells] cells in the base, [dict size $start_cells] at the start, fill aside"

set failing [report_ends before]
set problems {}

if {[dict get $failing setup] + [dict get $failing hold] + [dict get $failing electrical] == 0} {
    puts "eco: the start already meets the $mode mode at $period ns with the margins, so this pass changes nothing"
} else {
    # Hold the clock network. Its sinks are held too, since a sized or moved flop takes its clock wire
    # along.
    lassign [clock_network] clock_cells clock_sinks clock_nets
    foreach group [list $clock_cells $clock_sinks $clock_nets] {
        dict for {name object} $group { $object setDoNotTouch 1 }
    }
    puts "eco: [dict size $clock_cells] clock cells, [dict size $clock_sinks] sinks and [dict size $clock_nets] clock nets held"

    # open the start for repair
    remove_fillers
    foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
    set_placement_padding -masters $tie_master -left 1 -right 1
    global_route -start_incremental
    set_dont_use $dont_use
    source $::env(ECO_REPAIR_HOOK)

    # Each pass repairs in its own mode only. With scan_en free in the functional pass, as the flow's
    # repair has it, hold repair took every scan hop within the margin as well (1,117 buffers for four
    # ends in a trial at 0.13 ns), and the shift pass covers those hops.
    if {[dict get $failing electrical]} { repair_design }

    # Repair setup with the output ports held out first, then with them. The repair stops at an end that
    # it cannot mend and leaves the others too: on the rebuilt base, 26 ends at up to -0.094 ns stayed
    # behind scan_out[0], and 37 resized cells closed them once the outputs were held out. The outputs
    # miss that way here because their budgets count from an earlier register than the sign-off's.
    if {[dict get $failing setup]} {
        set setup_args [list -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
            -skip_vt_swap -skip_last_gasp {*}$eco_setup_tool_args]
        set_false_path -setup -to [all_outputs]
        repair_timing -setup {*}$setup_args
        unset_path_exceptions -setup -to [all_outputs]
        repair_timing -setup {*}$setup_args
    }
    if {[dict get $failing hold]} { repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_tool_args }

    # Stop before any wire is changed if the cap would be passed.
    set repaired [compare_cells $start_cells [cell_table]]
    set total [compare_cells $base_cells [cell_table]]
    puts "eco: repair touched [change_counts $repaired]"
    if {[change_total $total] > $touched_limit} {
        error "eco: [change_total $total] instances touched against the base, over the limit of $touched_limit"
    }

    # Legalize with every unchanged cell locked, so that only new, resized and moved cells move.
    set changed [dict create]
    foreach kind {added resized moved} {
        foreach name [dict get $repaired $kind] { dict set changed $name 1 }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    close_strips
    set_placement_padding -masters $tie_master -left 1 -right 1
    detailed_placement
    open_strips
    set placed [compare_cells $start_cells [cell_table]]
    puts "eco: after legalizing [change_counts $placed]"

    # Take the wires off every net of a changed cell, and route those nets again.
    set rerouted [dict create]
    foreach kind {added resized moved} {
        foreach name [dict get $placed $kind] {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                dict set rerouted [$net getName] $net
            }
        }
    }
    dict for {name net} $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [dict size $rerouted] nets to route again"

    # The global router reports edges over the share of tracks that the flow holds back, while tracks
    # remain. The detailed router judges those places.
    global_route -end_incremental -congestion_report_file $out/congestion.rpt -allow_congestion
    if {[file exists $out/congestion.rpt]} {
        set channel [open $out/congestion.rpt]
        set edges [regexp -all {violation type} [read $channel]]
        close $channel
        puts "eco: $edges gcell edges over the adjusted capacity, see congestion.rpt"
    }

    # The router moves neighbours unless they are locked, so the cells stay locked through routing and
    # antenna repair.
    set routed_from [cell_table]
    set route_args [list -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -droute_end_iter $route_iterations -verbose 1]
    detailed_route -output_drc $out/route_drc.rpt {*}$route_args
    for {set attempt 0} {$attempt < $antenna_rounds} {incr attempt} {
        set antennas [check_antennas -report_file $out/antenna_$attempt.rpt]
        if {$antennas == 0} break
        puts "eco: $antennas antenna violations, repairing"
        repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
        detailed_route -output_drc $out/route_drc.rpt {*}$route_args
    }
    if {[check_antennas -report_file $out/antenna.rpt] > 0} { lappend problems "antenna violations, see antenna.rpt" }
    if {[file exists $out/route_drc.rpt] && [file size $out/route_drc.rpt] > 0} {
        lappend problems "router violations, see route_drc.rpt"
    }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set router_moves [compare_cells $routed_from [cell_table]]
    puts "eco: routing and antenna repair changed [change_counts $router_moves]"

    # fill and connect supplies
    filler_placement $fill_masters
    global_connect
    check_placement -verbose
}

# Write the database, DEF and netlist before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
puts "eco: wrote final.odb, final.def and final.v in $out"

# count touched instances against the pass's start and the base
set final_cells [cell_table]
set pass [compare_cells $start_cells $final_cells]
set total [compare_cells $base_cells $final_cells]
set channel [open $out/touched.txt w]
foreach kind {added resized moved removed} {
    foreach name [dict get $total $kind] { puts $channel "$kind $name" }
}
close $channel
puts "eco: this pass touched [change_counts $pass]"
puts "eco: touched against the base [change_counts $total], [change_total $total] in all of $touched_limit"
lassign [clock_network] clock_cells clock_sinks clock_nets
foreach kind {added resized moved removed} {
    foreach name [dict get $total $kind] {
        if {[dict exists $clock_cells $name] || [dict exists $clock_sinks $name]} {
            lappend problems "clock cell or sink $name $kind"
        }
    }
}
if {[change_total $total] > $touched_limit} { lappend problems "[change_total $total] instances touched, over $touched_limit" }

# Extract the result from its DEF with the flow's extractor, a session for each corner, and time it.
foreach corner $corners {
    exec env BUILD_DIR=$out EXTRACT_CORNER=$corner openroad -exit -no_splash -threads $::env(THREADS) \
        $::env(FLOW_DIR)/extract.tcl >& $out/extract_$corner.log
}
# Read the constraints again on the result's parasitics, so that the port budgets count from its own
# reference register, and the parasitics after them once more for the output loads.
set final_spef [dict create slow $out/final_slow.spef fast $out/final_fast.spef]
read_parasitics $final_spef
read_sdc [dict get $constraints $mode]
read_parasitics $final_spef
report_ends after

if {[llength $problems]} {
    foreach problem $problems { puts "eco: FAIL $problem" }
    exit 1
}
