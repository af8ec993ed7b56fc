# Routed timing by class of path

set corners slow
source $::env(FLOW_DIR)/load.tcl
source $::env(PROJECT_DIR)/scripts/path_classes.tcl

# Read the final layout and the slow corner's extracted wires
set database $::env(BUILD_DIR)/final.odb
set parasitics $::env(BUILD_DIR)/final_slow.spef
foreach file [list $database $parasitics] {
    if {![file exists $file]} { error "classes: $file is missing" }
}
read_db $database
read_spef $parasitics

# Read the constraints on the extracted wires, so that the port budgets count from the routed clock
# arrivals, and the parasitics once more for the output loads.
set CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $parasitics

# Split the data path into stages, one per cell output. A stage's delay runs from the output before it
# (or the launch clock pin) and so holds the wire into the cell. Returns the stages, the wire delay and
# the longest hop between two cells in um.
proc path_stages {path launch} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set stages {}
    set wire 0.0
    set hop 0.0
    set previous ""
    set last $launch
    set location ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[$pin is_top_level_port]} {
            set last $arrival
            set previous $arrival
            continue
        }
        set instance [sta::sta_to_db_inst [$pin instance]]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {$location ne ""} {
            set hop [expr {max($hop, (abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])) / double($dbu))}]
        }
        set location [list $x $y]
        if {[sta::pin_direction $pin] eq "input"} {
            if {$previous ne ""} { set wire [expr {$wire + $arrival - $previous}] }
            continue
        }
        set master [$instance getMaster]
        set cell [expr {[$master isBlock] ? "sram" : [string map {sky130_fd_sc_hd__ ""} [$master getName]]}]
        lappend stages [list $cell [expr {$arrival - $last}] [get_full_name $pin]]
        set last $arrival
        set previous $arrival
    }
    list $stages $wire $hop
}

# one path per endpoint and group
set paths [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
if {![llength $paths]} { error "classes: no timed paths" }
puts "classes: [llength $paths] endpoints timed at $CORE_PERIOD ns, slow corner"
foreach {name pattern} $path_classes {
    set worst($name) ""
    set near($name) 0
}
foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    set name [path_class [get_full_name [$path pin]]]
    if {$worst($name) eq "" || $slack < [lindex $worst($name) 0]} { set worst($name) [list $slack $path] }
    if {$slack < 0.5} { incr near($name) }
}

# The classes must hold the session's own worst slack, or an endpoint was lost on the way. The two differ by a
# few femtoseconds of rounding between the path and the session figures, so 0.1 ps is allowed.
set session [sta::time_sta_ui [sta::worst_slack_cmd max]]
set least [tcl::mathfunc::min {*}[lmap {name pattern} $path_classes {
    if {$worst($name) eq ""} continue
    lindex $worst($name) 0
}]]
if {abs($least - $session) > 1e-4} { error "classes: worst of the classes $least ns, of the session $session ns" }

# Find the launch clock pin's arrival and edge, which the timer's JSON report alone lists at the end of
# the path's source clock.
proc launch_clock {path} {
    set end [get_full_name [$path pin]]
    with_output_to_variable text {
        report_checks -path_delay max -to [$path pin] -path_group [list [$path path_group_name]] -format json
    }
    set count [regexp -all {"type":} $text]
    if {$count != 1} { error "classes: $count paths to $end in its group" }
    if {![regexp {"source_clock_edge": "(rise|fall)"} $text -> edge]} { error "classes: no launch edge to $end" }
    if {![regexp {"source_clock_path": \[(.*?)\n  \],\s*"source_path"} $text -> clock]} {
        error "classes: no source clock path to $end"
    }
    set arrivals [regexp -all -inline {"arrival": ([-+0-9.eE]+)} $clock]
    if {![llength $arrivals]} { error "classes: no clock arrival on the path to $end" }
    set offset [lindex [[$path source_clk] waveform] [expr {$edge eq "rise" ? 0 : 1}]]
    list [sta::time_sta_ui [lindex $arrivals end]] [sta::time_sta_ui $offset] $edge
}

# Describe each class's worst path. The capture clock's uncertainty is taken back out of the required time.
set table {}
set details {}
foreach {name pattern} $path_classes {
    if {$worst($name) eq ""} continue
    lassign $worst($name) slack path
    set end [get_full_name [$path pin]]
    set start [get_full_name [get_property $path startpoint]]
    set arrival [sta::time_sta_ui [$path data_arrival_time]]
    set margin [sta::time_sta_ui [$path margin]]
    set crpr [sta::time_sta_ui [$path check_crpr]]
    set capture [sta::time_sta_ui [$path target_clk_delay]]
    set uncertainty [expr {[sta::time_sta_ui [$path target_clk_arrival]] + $crpr - $margin \
        - [sta::time_sta_ui [$path data_required_time]]}]
    lassign [launch_clock $path] start_time offset edge
    set launch [expr {$start_time - $offset}]
    set skew [format %+7.3f [expr {$launch - $capture}]]
    if {[$path is_path_delay]} {
        set uncertainty 0.0
        set skew "      -"
    }

    # A path from a port starts at its input delay, which counts from the reference register's clock.
    set first [lindex [get_property $path points] 0]
    set input ""
    if {[[get_property $first pin] is_top_level_port]} {
        set input [get_property $first arrival]
        set start_time $input
        set skew "      -"
    }
    lassign [path_stages $path $start_time] stages wire hop
    set data [expr {$arrival - $start_time}]

    # largest stages, and time by cell family
    set largest [lrange [lsort -real -decreasing -index 1 $stages] 0 2]
    array unset family
    array unset count
    foreach stage $stages {
        set kind [regsub {_\d+$} [lindex $stage 0] ""]
        set family($kind) [expr {[info exists family($kind)] ? $family($kind) + [lindex $stage 1] : [lindex $stage 1]}]
        incr count($kind)
    }
    set families [lsort -real -decreasing -index 1 [lmap kind [array names family] { list $kind $family($kind) }]]

    lappend table [format "%-30s %+8.3f %5d  %-12s %6d %7.3f %s  %s" $name $slack $near($name) \
        [$path check_role] [llength $stages] $data $skew $end]
    lappend details "$name: [format %+.3f $slack] ns, [$path check_role] in group [$path path_group_name]"
    lappend details "    from $start"
    lappend details "    to   $end"
    if {$input ne ""} {
        lappend details [format "    input: arrives at %.3f ns, capture %.3f, uncertainty %.3f, reconvergence %.3f, %s %.3f ns" \
            $input $capture $uncertainty $crpr [$path check_role] $margin]
    } else {
        lappend details [format "    clock: launch %.3f at the %s edge, capture %.3f, uncertainty %.3f, reconvergence %.3f, %s %.3f ns" \
            $launch [expr {$edge eq "rise" ? "rising" : "falling"}] $capture $uncertainty $crpr [$path check_role] $margin]
    }
    lappend details [format "    data: %.3f ns in %d stages, %.3f ns of it in wires, longest hop %.0f um" \
        $data [llength $stages] $wire $hop]
    lappend details "    largest stages: [join [lmap stage $largest { format {%s %.3f} {*}[lrange $stage 0 1] }] {, }]"
    lappend details "    by cell: [join [lmap item [lrange $families 0 3] { format {%s %.3f (%d)} {*}$item $count([lindex $item 0]) }] {, }]"
    lappend details ""
}

# table and details
set channel [open $::env(CLASS_REPORT) w]
puts $channel "Routed timing by class at the slow corner, $CORE_PERIOD ns"
puts $channel "layout $database"
puts $channel "parasitics $parasitics"
puts $channel [format "worst setup %+.3f ns\n" $session]
puts $channel [format "%-30s %8s %5s  %-12s %6s %7s %7s  %s" class slack "<0.5" check stages data skew "worst endpoint"]
puts $channel [join $table "\n"]
puts $channel "\nSlack, data and skew in ns. Data runs from the launch clock pin or the input port. Skew is the launch"
puts $channel "latency less the capture latency, so a positive skew costs slack.\n"
puts $channel [join $details "\n"]
close $channel

# full worst path of each class
set full $::env(CLASS_PATHS)
file delete $full
foreach {name pattern} $path_classes {
    if {$worst($name) eq ""} continue
    set path [lindex $worst($name) 1]
    report_checks -path_delay max -to [$path pin] -path_group [list [$path path_group_name]] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $full
}
puts [format "classes: worst setup %+.3f ns, routed timing by class written" $session]
