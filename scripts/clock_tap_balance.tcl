# Tap balance

# Each tap's tree is built on its own, so the trunk's wires and buffers reach the trees at different times.
# Delay buffers between an early tap and its tree bring the arrival at the tree's root up to the latest
# tap's, within clock_tap_balance. The clock must be propagated with placement parasitics.
# Return the arrival at the input of a tap's tree: the root buffer that the tree builder put on the tap's
# net, behind any delay buffers already inserted.
proc tap_root_arrival {tap} {
    set number [string range [$tap getName] [string length clock_tap_] end]
    set root [get_pins -quiet clkbuf_0_core_clk_tap_$number/A]
    if {[llength $root] != 1} { error "tap balance: no root buffer behind [$tap getName]" }
    set arrival [get_property $root arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { error "tap balance: no arrival at the root of [$tap getName]" }
    return $arrival
}

# measure the taps
set taps {}
foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} { lappend taps $inst }
}
foreach tap $taps { set tap_root([$tap getName]) [tap_root_arrival $tap] }
set target [tcl::mathfunc::max {*}[lmap tap $taps { set tap_root([$tap getName]) }]]
set spread [expr {$target - [tcl::mathfunc::min {*}[lmap tap $taps { set tap_root([$tap getName]) }]]}]
puts [format "tap balance: %d taps, root arrivals spread over %.3f ns, latest %.3f ns" [llength $taps] $spread $target]

# Remove a delay buffer and give its loads back to its input net.
proc remove_tap_delay {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# Insert delay buffers, one a tap in each pass, each of the cell of the list that comes nearest the latest
# tap's arrival, and keep none where the tap is nearer without it. Every pass measures all taps again, since
# each buffer also lightens its trunk's load.
set added 0
for {set pass 0} {$pass < $clock_tap_delay_limit} {incr pass} {
    foreach tap $taps { set tap_root([$tap getName]) [tap_root_arrival $tap] }
    set target [tcl::mathfunc::max {*}[lmap tap $taps { set tap_root([$tap getName]) }]]
    set changed 0
    foreach tap $taps {
        set name [$tap getName]
        if {$target - $tap_root($name) <= $clock_tap_balance} continue
        set net [[$tap findITerm X] getNet]
        lassign [$tap getLocation] x y
        unset_dont_touch [get_cells $name]
        set inserted [insert_buffer -buffer_cell [lindex $clock_tap_delay_cells 0] -net [get_nets [$net getName]] \
            -buffer_name "${name}_delay_$pass" -net_name "[$net getName]_delay_$pass" \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
        set_dont_touch [get_cells $name]
        set buffer [$block findInst [get_full_name $inserted]]
        if {$buffer eq "NULL"} { error "tap balance: the delay buffer of $name was not found" }
        set best [list [expr {$target - $tap_root($name)}] ""]
        foreach cell $clock_tap_delay_cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set error [expr {abs($target - [tap_root_arrival $tap])}]
            if {$error < [lindex $best 0]} { set best [list $error $cell] }
        }
        if {[lindex $best 1] eq ""} {
            remove_tap_delay $buffer
            estimate_parasitics -placement
            continue
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        lappend clock_cells [$buffer getName]
        incr added
        incr changed
    }
    estimate_parasitics -placement
    if {!$changed} break
}
foreach tap $taps {
    set tap_root([$tap getName]) [tap_root_arrival $tap]
    puts [format "tap balance: %s root arrival %.3f ns" [$tap getName] $tap_root([$tap getName])]
}
set_dont_touch [get_cells $clock_cells]
set spread [expr {[tcl::mathfunc::max {*}[lmap tap $taps { set tap_root([$tap getName]) }]] - \
    [tcl::mathfunc::min {*}[lmap tap $taps { set tap_root([$tap getName]) }]]}]
puts [format "tap balance: %d delay buffers, root arrivals now spread over %.3f ns" $added $spread]
