# Final database and routed timing

set corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/settings/views.tcl

read_db $::env(BUILD_DIR)/5_route.odb
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Write the database, DEF and netlist before extraction, which drops the router's patches.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v
puts "flow: wrote final.odb, final.def and final.v"

# routed timing on extracted wires, by the sign-off corners' rules: the largest wire capacitance for setup,
# slew and load at the slow corner, the least for hold at the fast corner
set CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layout_rc
set summary $reports/timing_routed_$CORE_PERIOD.txt
file delete $summary
extract_parasitics -for_timing -ext_model_file [dict get $extraction_rules slow]
report_checks -path_delay max -corner slow -format end -digits 3 >> $summary
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $reports/worst_paths_routed_$CORE_PERIOD.txt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/electrical_routed_$CORE_PERIOD.txt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set negative [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
source $::env(PROJECT_DIR)/scripts/clock_insertion.tcl
file delete $reports/insertion_routed.txt
report_insertion $reports/insertion_routed.txt routed $insertion_limit
extract_parasitics -for_timing -ext_model_file [dict get $extraction_rules fast]
report_checks -path_delay min -corner fast -format end -digits 3 >> $summary
puts [format "flow: worst setup %.3f ns, total negative %.3f ns, worst hold %.3f ns over the corners at %s ns" \
    $setup $negative [sta::time_sta_ui [sta::worst_slack_cmd min]] $CORE_PERIOD]
puts "flow: $over slew or load violations at the slow corner"
