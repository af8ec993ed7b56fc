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

# classes, first match wins
set classes {
    "estimator lag products"        {^u_estimator\.g_lag_product}
    "estimator cross-spectrum"      {^u_estimator\.u_cross\.}
    "estimator accumulators"        {^u_estimator\.(sum_|g_lag_sum)}
    "estimator snapshots"           {^u_estimator\.g_snapshot}
    "estimator weights and indexes" {^u_estimator\..*(weight|index_)}
    "estimator magnitudes"          {^u_estimator\..*(mag|split_|large|small)}
    "estimator, other"              {^u_estimator\.}
    "corrector scale multiply"      {^u_output\.u_corrector\..*(scale|round|result|product_[xy])}
    "corrector rotation steps"      {^u_output\.u_corrector\..*step}
    "corrector gain multiplier"     {^u_output\.u_corrector\..*(gain|multiplier)}
    "corrector ramp and angle"      {^u_output\.u_corrector\.}
    "output sequencer"              {^u_output\.}
    "solver CORDIC"                 {^u_solver\.u_cordic\.}
    "solver divider"                {^u_solver\.u_divider\.}
    "solver, other"                 {^u_solver\.}
    "store"                         {^u_store\.}
    "writer"                        {^u_writer\.}
    "register file and port"        {^u_reg}
    "output ports"                  {^(out_|in_ready|reg_|scan_out)}
    "other"                         {.}
}
foreach {name pattern} $classes {
    set worst($name) ""
    set near($name) 0
}

# one path per endpoint of core_clk
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1]
puts "flow: [llength $paths] endpoints timed at $CORE_PERIOD ns"
foreach path $paths {
    set end [get_full_name [$path pin]]
    set slack [sta::time_sta_ui [$path slack]]
    foreach {name pattern} $classes {
        if {[regexp $pattern $end]} break
    }
    if {$worst($name) eq "" || $slack < [lindex $worst($name) 0]} { set worst($name) [list $slack $end] }
    if {$slack < 0.5} { incr near($name) }
}

# table
set channel [open $::env(CLASS_REPORT) w]
puts $channel [format "%-30s %8s %6s  %s" class "slack" "<0.5" "worst endpoint"]
foreach {name pattern} $classes {
    if {$worst($name) eq ""} continue
    puts $channel [format "%-30s %8.3f %6d  %s" $name [lindex $worst($name) 0] $near($name) [lindex $worst($name) 1]]
}
close $channel
puts "flow: placed timing by class written"
