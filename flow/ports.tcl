# Port slacks of the final layout

set corners {slow fast}
source $::env(FLOW_DIR)/load.tcl

read_db $::env(BUILD_DIR)/final.odb
set views $::env(BUILD_DIR)/views
set parasitics [dict create slow $views/${design}_slow.spef fast $views/${design}_fast.spef]

# Read the constraints on the extracted wires, so that the port budgets count from the routed clock
# arrivals, and the parasitics once more for the output loads.
set CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built 1
dict for {corner file} $parasitics { read_spef -corner $corner $file }
read_constraints
set_propagated_clock [all_clocks]
dict for {corner file} $parasitics { read_spef -corner $corner $file }

report_port_slacks $::env(PORT_SLACKS)
puts [format "flow: port slacks at %s ns written, worst setup %.3f ns, worst hold %.3f ns" $CORE_PERIOD \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
