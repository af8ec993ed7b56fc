# Tap balance

# Each tap's tree is built on its own, so the taps' trees differ by the trunk's wire and the tree's depth.
# Delay buffers between an early tap and its tree bring its mean sink arrival up to the latest tap's,
# within clock_tap_balance. The clock must be propagated with placement parasitics.
proc tap_sink_pins {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *clkbuf* $master] || [string match *dlclkp* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}

proc tap_mean_arrival {tap} {
    set arrivals {}
    foreach name [tap_sink_pins [[$tap findITerm X] getNet]] {
        set arrival [get_property [get_pins $name] arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { error "tap balance: no arrival at $name" }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} { error "tap balance: [$tap getName] has no sinks" }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# measure the taps
set taps {}
foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]]} { lappend taps $inst }
}
foreach tap $taps { set tap_mean([$tap getName]) [tap_mean_arrival $tap] }
set target [tcl::mathfunc::max {*}[lmap tap $taps { set tap_mean([$tap getName]) }]]
set spread [expr {$target - [tcl::mathfunc::min {*}[lmap tap $taps { set tap_mean([$tap getName]) }]]}]
puts [format "tap balance: %d taps, mean arrivals spread over %.3f ns, latest %.3f ns" [llength $taps] $spread $target]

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
    foreach tap $taps { set tap_mean([$tap getName]) [tap_mean_arrival $tap] }
    set target [tcl::mathfunc::max {*}[lmap tap $taps { set tap_mean([$tap getName]) }]]
    set changed 0
    foreach tap $taps {
        set name [$tap getName]
        if {$target - $tap_mean($name) <= $clock_tap_balance} continue
        set net [[$tap findITerm X] getNet]
        lassign [$tap getLocation] x y
        unset_dont_touch [get_cells $name]
        set inserted [insert_buffer -buffer_cell [lindex $clock_tap_delay_cells 0] -net [get_nets [$net getName]] \
            -buffer_name "${name}_delay_$pass" -net_name "[$net getName]_delay_$pass" \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]
        set_dont_touch [get_cells $name]
        set buffer [$block findInst [get_full_name $inserted]]
        if {$buffer eq "NULL"} { error "tap balance: the delay buffer of $name was not found" }
        set best [list [expr {$target - $tap_mean($name)}] ""]
        foreach cell $clock_tap_delay_cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set error [expr {abs($target - [tap_mean_arrival $tap])}]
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
    set tap_mean([$tap getName]) [tap_mean_arrival $tap]
    puts [format "tap balance: %s mean arrival %.3f ns" [$tap getName] $tap_mean([$tap getName])]
}
set_dont_touch [get_cells $clock_cells]
set spread [expr {[tcl::mathfunc::max {*}[lmap tap $taps { set tap_mean([$tap getName]) }]] - \
    [tcl::mathfunc::min {*}[lmap tap $taps { set tap_mean([$tap getName]) }]]}]
puts [format "tap balance: %d delay buffers, mean arrivals now spread over %.3f ns" $added $spread]
