# Views and common steps

source $::env(FLOW_DIR)/settings/design.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
# libraries: the slow corner, or every corner that the stage names in corners
if {![info exists corners]} { set corners slow }
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [set ${corner}_lib]
        read_liberty -corner $corner $sram_lib
    }
} else {
    read_liberty [set [lindex $corners 0]_lib]
    read_liberty $sram_lib
}

# Port budgets count from the register nearest the clock's mean arrival. Sign-off picks it in a session of
# one corner, while the constraints' own pick ranks the registers over every corner loaded. With both corners
# loaded, the constraints take it from here at the slow corner instead. The late arrival is the slow
# corner's, and it ranks the registers as sign-off's midway arrival does, because the derates are uniform.
# The second word gives the outputs' options with the reference's late arrival at the slow corner and its
# early arrival at the fast one.
if {[llength $corners] > 1} {
    proc port_reference {clock} {
        set ideal [list -clock $clock]
        if {![info exists ::clock_tree_built] || !$::clock_tree_built} { return [list $ideal [list $ideal 0.0 0.0]] }
        set_propagated_clock [all_clocks]
        set arrivals {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[string match *sram* [get_property [$pin instance] ref_name]]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
            lappend arrivals [list [get_full_name $pin] $arrival]
        }
        if {![llength $arrivals]} { return [list $ideal [list $ideal 0.0 0.0]] }
        set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 1 }]] / [llength $arrivals]}]
        if {[info exists ::port_mean_falling_edge] && $::port_mean_falling_edge} {
            set mean [falling_edge_mean $clock $arrivals]
        }
        set ranked [lsort -real -index 0 [lsort -index 1 [lmap item $arrivals {
            list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0]
        }]]]
        set name [lindex $ranked 0 1]
        set pin [get_pins $name]
        set slow_late [get_property $pin arrival_max_rise]
        set fast_early [get_property $pin arrival_min_rise]
        puts [format "flow: %s port budgets from %s, %.3f ns off the mean of %.3f ns, outputs from %.3f and %.3f ns" \
            $clock $name [lindex $ranked 0 0] $mean $slow_late $fast_early]
        list [list -clock $clock -reference_pin $pin] [list $ideal $slow_late $fast_early]
    }

    # Sign-off's mean also counts the registers that the falling edge opens, at that edge's arrival, and a
    # grade that sets port_mean_falling_edge counts them too. The reg_clk lockup latch alone moves the mean
    # by 1 ps, enough to swap two registers that stand within a picosecond of the same distance from it.
    proc falling_edge_mean {clock arrivals} {
        set times [lmap item $arrivals { lindex $item 1 }]
        set fall [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
        set counted 0
        foreach pin [all_registers -fall_clock $clock -clock_pins] {
            if {[string match *sram* [get_property [$pin instance] ref_name]]} continue
            set arrival [get_property $pin arrival_max_fall]
            if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
            lappend times [expr {$arrival - $fall}]
            incr counted
        }
        puts "flow: $clock registers at the falling edge in the mean: $counted"
        expr {[tcl::mathop::+ {*}$times] / [llength $times]}
    }
}

# Read the constraints of a mode, the functional ones by default. A warning while they are read (an object that matches nothing) stops
# the stage, since sign-off treats it as an error.
proc read_constraints {{mode func}} {
    set folder [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
    puts "flow: reading $folder/$mode.sdc at $::CORE_PERIOD ns"
    utl::teeStringBegin
    read_sdc $::env(PROJECT_DIR)/$folder/$mode.sdc
    set text [utl::teeStringEnd]
    # A second read after the clock tree replaces the reset ports' delays of the first, with a warning
    # (STA-9738) that a single read never gives.
    set found [regexp -all -line -nocase {^\[?warning(?! STA-9738)} $text]
    if {$found > 0} { error "flow: $found warnings while reading the constraints" }
}

# Fail on endpoints that no constraint reaches.
# An endpoint that the report lists but a set_max_delay bounds (the reset port into the core's copy of its
# synchronizer) has a finite slack and counts as constrained. Any other line of the report that is not its
# heading counts as an endpoint.
proc check_constrained {} {
    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    set ends {}
    set bounded 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
        set pin [sta::find_pin $line]
        if {$pin ne "" && $pin ne "NULL"} {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && abs($slack) < 1e20} { incr bounded; continue }
        }
        lappend ends $line
    }
    if {[llength $ends]} {
        puts $text
        error "flow: [llength $ends] unconstrained endpoints"
    }
    puts "flow: every endpoint is constrained ($bounded by a maximum delay alone)"
}

# Close the strips between the macros and the core edge, and the channel's edge rows, to placement, and
# open them again. Logic placed
# there pulled its nets around the macros along the die edge. The taps and the fixed tie cells of those
# rows would fail the placement check under a hard blockage, so every stage opens the strips before it
# checks and saves.
proc close_strips {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set strip [expr {round(($::edge_strip + $::macro_halo) * $dbu)}]
    set channel_low [expr {[$core yMin] + round(($::edge_strip + $::macro_height) * $dbu)}]
    set channel_high [expr {$channel_low + round($::channel_height * $dbu)}]
    foreach box [list \
            [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $strip}]] \
            [list [$core xMin] [expr {[$core yMax] - $strip}] [$core xMax] [$core yMax]] \
            [list [$core xMin] [$core yMin] [expr {[$core xMin] + $strip}] $channel_low] \
            [list [$core xMin] $channel_high [expr {[$core xMin] + $strip}] [$core yMax]] \
            [list [expr {[$core xMax] - $strip}] [$core yMin] [$core xMax] $channel_low] \
            [list [expr {[$core xMax] - $strip}] $channel_high [$core xMax] [$core yMax]]] {
        odb::dbBlockage_create $block {*}$box
    }

    # Keep the two rows in front of the macros' channel edges free. The router's gcells there lie partly
    # over the macros, and the read-data registers under the macro pins left them one track short.
    set band [expr {round(($::macro_halo + $::channel_edge_band) * $dbu)}]
    odb::dbBlockage_create $block [$core xMin] $channel_low [$core xMax] [expr {$channel_low + $band}]
    odb::dbBlockage_create $block [$core xMin] [expr {$channel_high - $band}] [$core xMax] $channel_high
    puts "flow: strips at the core edge and the channel's edge rows closed to placement"
}

proc open_strips {} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
    }
}

proc set_layout_rc {} {
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
        -clock $::MIN_CLOCK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

proc save_stage {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
    puts "flow: wrote $name.odb and $name.def"
}

# Write the worst setup slack at the slow corner and the worst hold slack at the fast corner of each data
# port, with the register at the other end, for comparison with sign-off's port slacks.
proc report_port_slacks {file} {
    set channel [open $file w]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {core_clk reg_clk}} continue
        set direction [get_property $port direction]
        foreach {side corner} {max slow min fast} {
            if {$direction eq "input"} {
                set path [find_timing_paths -from $port -path_delay $side -corner $corner]
                set other endpoint
            } else {
                set path [find_timing_paths -to $port -path_delay $side -corner $corner]
                set other startpoint
            }
            set path [lindex $path 0]
            if {$path eq ""} continue
            puts $channel [format "%s %s %s %.4f %s" $side $direction $name [get_property $path slack] \
                [get_full_name [get_property $path $other]]]
        }
    }
    close $channel
}
