# Port path by stage

set project $::env(PROJECT_DIR)
source $project/flow/settings/design.tcl
set corner $::env(PATH_CORNER)
set def_file $::env(PATH_DEF)
set spef_file $::env(PATH_SPEF)
set sdc_folder [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set sdc_file [expr {[info exists ::env(PATH_SDC)] ? $::env(PATH_SDC) : "$project/$sdc_folder/func.sdc"}]
set port_name $::env(PATH_PORT)
set report $::env(PATH_REPORT)
puts "port path: $port_name, $corner corner, $def_file with $spef_file and $sdc_file"

# Print the reason and exit 1
proc fail {message} {
    puts "port path: FAIL, $message"
    exit 1
}

foreach file [list $def_file $spef_file $sdc_file] {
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
read_sdc $sdc_file
read_spef $spef_file
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set port [get_ports -quiet $port_name]
if {$port eq ""} { fail "no port $port_name" }

# Format the early, late and midway arrivals at a pin
proc arrivals {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} { fail "no arrival at [get_full_name $pin]" }
    format "early %.4f late %.4f midway %.4f" $early $late [expr {($early + $late) / 2.0}]
}

# Return what a report command prints. Reports that go through the timer's own channel are not caught by
# with_output_to_variable.
proc report_text {command} {
    sta::redirect_string_begin
    if {[catch { uplevel 1 $command } message]} {
        sta::redirect_string_end
        fail $message
    }
    sta::redirect_string_end
}

# Return the input of the cell that drives the pin's net, or an empty list at a port.
proc upstream {pin} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} { return {} }
    set cell [get_cells -of_objects $driver]
    foreach name {CLK A GATE_N} {
        set input [get_pins -quiet [get_full_name $cell]/$name]
        if {$input ne ""} { return $input }
    }
    fail "no clock input on [get_full_name $cell]"
}

# Write each clock pin from the port to the pin, with its arrivals and the net that it sits on.
proc clock_stages {channel pin} {
    set stages {}
    for {set step $pin} {$step ne ""} {set step [upstream $step]} {
        set net [get_nets -of_objects $step]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        lappend stages [list $step ""]
        lappend stages [list $driver [get_full_name $net]]
    }
    foreach stage [lreverse $stages] {
        lassign $stage stage_pin net
        if {$stage_pin eq ""} continue
        set label [expr {$net eq "" ? [get_full_name $stage_pin] : "[get_full_name $stage_pin] (net $net)"}]
        puts $channel [format "  %-60s %s  slew %.4f" $label [arrivals $stage_pin] [get_property $stage_pin slew_max_rise]]
    }
}

set channel [open $report w]
puts $channel "$port_name, $corner corner, func mode"
puts $channel "layout $def_file"
puts $channel "parasitics $spef_file"
puts $channel "constraints $sdc_file"

# Write the port budget's reference register and its clock
set reference [at_mean_arrival core_clk]
set at [lsearch -exact $reference -reference_pin]
if {$at < 0} { fail "no reference register for core_clk" }
set reference_pin [lindex $reference $at+1]
puts $channel ""
puts $channel [format "mean core_clk arrival %.4f ns" [mean_clock_arrival core_clk]]
puts $channel "reference register [get_full_name $reference_pin]: [arrivals $reference_pin]"
clock_stages $channel $reference_pin

# Write the latest path with its launching clock
set ends [find_timing_paths -to $port -path_delay max]
if {![llength $ends]} { fail "no path to $port_name" }
set end [lindex $ends 0]
set start_pin [get_property $end startpoint]
set slack [get_property $end slack]
# Take the path's nets now, because a later report frees the path.
set nets {}
foreach point [get_property $end points] {
    set net [get_nets -quiet -of_objects [get_property $point pin]]
    if {$net ni {"" NULL} && [get_full_name $net] ni $nets} { lappend nets [get_full_name $net] }
}
puts $channel ""
puts $channel [format "slack %.4f ns from %s" $slack [get_full_name $start_pin]]
puts $channel "launching register clock:"
set launch_clock [get_pins -quiet [get_full_name [get_cells -of_objects $start_pin]]/CLK]
if {$launch_clock eq ""} { set launch_clock $start_pin }
clock_stages $channel $launch_clock
puts $channel [report_text [list report_checks -to $port -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 4]]

# Write the capacitance of the nets on the path and on the launching clock
puts $channel "nets:"
for {set step $launch_clock} {$step ne ""} {set step [upstream $step]} {
    set net [get_full_name [get_nets -of_objects $step]]
    if {$net ni $nets} { lappend nets $net }
}
foreach net $nets {
    set text [report_text [list report_net -digits 5 $net]]
    set wire ""
    set total ""
    regexp {Wire capacitance:\s*([-0-9.e]+)} $text -> wire
    regexp {Total capacitance:\s*([-0-9.e]+)} $text -> total
    if {$wire eq "" || $total eq ""} { fail "cannot read report_net of $net" }
    puts $channel [format "  %-60s wire %s total %s" $net $wire $total]
}
close $channel

# Print the report a line at a time. A single large puts came out with a few bytes repeated.
set channel [open $report]
foreach line [split [string trimright [read $channel]] \n] { puts $line }
close $channel
puts "port path: wrote $report"
