# Trunk repeaters

# Needs clock_cells and the trunk nets of scripts/clock_trunk.tcl.
set repeated 0
foreach net [$block getNets] {
    if {![string match core_clk_trunk_* [$net getName]]} continue
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set farthest 0
    set x_sum 0.0
    set y_sum 0.0
    set taps 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
        if {$distance > $farthest} { set farthest $distance }
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr taps
    }
    if {$farthest <= $clock_trunk_repeat_distance} continue

    # repeat the net at the centre of its taps
    set name [string map {core_clk_trunk clock_repeater} [$net getName]]
    unset_dont_touch [get_cells [$driver getName]]
    set inserted [insert_buffer -buffer_cell $clock_trunk_repeater -net [get_nets [$net getName]] \
        -buffer_name $name -net_name "[$net getName]_repeated" \
        -location [list [expr {$x_sum / $taps / $dbu}] [expr {$y_sum / $taps / $dbu}]]]
    set repeater [$block findInst [get_full_name $inserted]]
    if {$repeater eq "NULL"} { error "trunk repeat: the repeater of [$net getName] was not found" }
    lappend clock_cells [$repeater getName]
    incr repeated
    puts [format "trunk repeat: %s, %d taps up to %.0f um away, repeated by %s" [$net getName] $taps $farthest \
        [$repeater getName]]
}
set_dont_touch [get_cells $clock_cells]
puts "trunk repeat: $repeated trunk nets repeated"
