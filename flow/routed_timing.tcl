# Routed timing

set corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/cts.tcl

read_db $::env(BUILD_DIR)/final.odb
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
set parasitics [dict create slow $::env(BUILD_DIR)/final_slow.spef fast $::env(BUILD_DIR)/final_fast.spef]

# Read the constraints on the extracted wires, so that the port budgets count from the routed clock
# arrivals, and the parasitics once more for the output loads. The slow corner's wires have the largest
# capacitance, the fast corner's the least.
set CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built 1
dict for {corner file} $parasitics { read_spef -corner $corner $file }
read_constraints
set_propagated_clock [all_clocks]
dict for {corner file} $parasitics { read_spef -corner $corner $file }

# setup, slew and load at the slow corner, hold at the fast one
set summary $reports/timing_routed_$CORE_PERIOD.txt
file delete $summary
report_checks -path_delay max -corner slow -format end -digits 3 >> $summary
report_checks -path_delay min -corner fast -format end -digits 3 >> $summary
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/worst_paths_routed_$CORE_PERIOD.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/electrical_routed_$CORE_PERIOD.txt
set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
    [sta::max_fanout_violation_count]}]
puts [format "flow: worst setup %.3f ns, total negative %.3f ns, worst hold %.3f ns at %s ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $CORE_PERIOD]
puts "flow: $over slew, load or fanout violations"

# insertion delay without derates
source $::env(PROJECT_DIR)/scripts/clock_insertion.tcl
file delete $reports/insertion_routed.txt
report_insertion $reports/insertion_routed.txt routed $insertion_limit
if {$over > 0} { error "flow: $over slew, load or fanout violations on the routed layout" }
