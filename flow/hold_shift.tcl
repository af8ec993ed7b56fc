# Hold repair in the shift mode

# Both clocks come from one source in the shift mode, so the paths between them are timed for hold there,
# while the functional mode sets them false. The reg_clk tree is about 1.6 ns shorter than core_clk's.
set corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/floorplan.tcl
source $::env(FLOW_DIR)/settings/place.tcl
source $::env(FLOW_DIR)/settings/cts.tcl

read_db $::env(BUILD_DIR)/4_cts.odb
set CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built 1
read_constraints shift
set_propagated_clock [all_clocks]
set_layout_rc
set_dont_use $dont_use
estimate_parasitics -placement
read_constraints shift
estimate_parasitics -placement
puts [format "flow: worst hold %.3f ns in the shift mode before repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

repair_timing -hold -hold_margin $shift_hold_margin

# legalize
close_strips
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
open_strips
check_placement -verbose
global_connect

estimate_parasitics -placement
puts [format "flow: worst hold %.3f ns, worst setup %.3f ns in the shift mode" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
save_stage 4_cts
