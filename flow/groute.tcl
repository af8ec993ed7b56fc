# Global route

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/groute.tcl

read_db $::env(BUILD_DIR)/3_place.odb
set CORE_PERIOD $::env(CORE_PERIOD)
read_constraints
set_layout_rc
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set started [clock seconds]
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion.rpt \
    -allow_congestion -verbose
puts "flow: global route took [expr {[clock seconds] - $started}] s"

estimate_parasitics -global_routing
puts [format "flow: worst setup slack after global route %.3f ns at %s ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] $CORE_PERIOD]
save_stage 4_groute
