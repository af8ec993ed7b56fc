# Detailed route

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/floorplan.tcl
source $::env(FLOW_DIR)/settings/groute.tcl
source $::env(FLOW_DIR)/settings/route.tcl

read_db $::env(BUILD_DIR)/5_groute.odb
set_layout_rc
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# route on met1 to met4
set started [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -droute_end_iter $route_iterations -verbose 1
puts "flow: detailed route took [expr {[clock seconds] - $started}] s"

# antennas left after routing
check_antennas -report_file $reports/antenna_route.rpt

# fill and supplies
filler_placement $fill_masters
global_connect
check_placement -verbose
save_stage 5_route
