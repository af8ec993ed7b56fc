# Status leaf report

# The status register's gated clock at one corner: the leaf's load, the slew and latest arrival at its clock
# pins, and the worst hold slack into its flops. Run on the ECO and metal layouts, it gives the figures before
# and after the new sink.
set corner $::env(LEAF_CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/load.tcl
read_db $::env(BUILD_DIR)/final.odb
set CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built 1
set spef $::env(BUILD_DIR)/final_$corner.spef
read_spef $spef
read_constraints
set_propagated_clock [all_clocks]
read_spef $spef

# the leaf: the output net of the status gate
set gate [get_cells u_regfile.u_status_gate.u_cell]
set leaf [get_nets -of_objects [get_pins u_regfile.u_status_gate.u_cell/GCLK]]
set sinks [get_pins -of_objects $leaf -filter "direction == input"]
puts "leaf: [get_full_name $leaf], [llength $sinks] clock pins"

set channel [open $::env(LEAF_REPORT) a]
foreach corner $corners {
    set net [sta::find_net [get_full_name $leaf]]
    set load [expr {([$net pin_capacitance [sta::cmd_corner] max] + [$net wire_capacitance [sta::cmd_corner] max]) * 1e15}]
    set worst_slew 0.0
    set latest 0.0
    set worst_hold 1e9
    foreach pin $sinks {
        set name [get_full_name $pin]
        set slew [get_property [get_pins $name] slew_max]
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$slew > $worst_slew} { set worst_slew $slew }
        if {$arrival > $latest} { set latest $arrival; set latest_pin $name }
        set flop [get_cells -of_objects $pin]
        foreach data [get_pins -of_objects $flop -filter "direction == input"] {
            if {[get_name $data] ni {D}} continue
            set path [find_timing_paths -to $data -path_delay min]
            if {[llength $path]} {
                set slack [get_property $path slack]
                if {$slack < $worst_hold} { set worst_hold $slack; set hold_pin [get_full_name $data] }
            }
        }
    }
    set line [format "%-18s %-8s load %.1f fF  clock-pin slew %.3f ns  latest arrival %.3f ns (%s)  worst hold %.3f ns (%s)" \
        [file tail $::env(BUILD_DIR)] $corner $load $worst_slew $latest $latest_pin $worst_hold $hold_pin]
    puts "leaf: $line"
    puts $channel $line
}
close $channel
