# Placed timing by class of path

# Time the placed design as the placed-stage report does, and give the worst setup slack at the slow corner
# of each class of endpoint, named by pattern, with the count of endpoints under 0.5 ns. Environment:
# CLASS_REPORT (the table to write), CORE_PERIOD.
source $::env(FLOW_DIR)/load.tcl

read_db $::env(BUILD_DIR)/3_place.odb
set_layout_rc
set CORE_PERIOD $::env(CORE_PERIOD)
read_constraints
estimate_parasitics -placement

# classes of endpoint
source $::env(PROJECT_DIR)/scripts/path_classes.tcl
foreach {name pattern} $path_classes {
    set worst($name) ""
    set near($name) 0
}

# one path per endpoint of core_clk
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1]
puts "flow: [llength $paths] endpoints timed at $CORE_PERIOD ns"
foreach path $paths {
    set end [get_full_name [$path pin]]
    set slack [sta::time_sta_ui [$path slack]]
    set name [path_class $end]
    if {$worst($name) eq "" || $slack < [lindex $worst($name) 0]} { set worst($name) [list $slack $end] }
    if {$slack < 0.5} { incr near($name) }
}

# table
set channel [open $::env(CLASS_REPORT) w]
puts $channel [format "%-30s %8s %6s  %s" class "slack" "<0.5" "worst endpoint"]
foreach {name pattern} $path_classes {
    if {$worst($name) eq ""} continue
    puts $channel [format "%-30s %8.3f %6d  %s" $name [lindex $worst($name) 0] $near($name) [lindex $worst($name) 1]]
}
close $channel
puts "flow: placed timing by class written"
