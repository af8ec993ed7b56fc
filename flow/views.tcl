# Hand-off views of one corner

# Each corner is written in a session of its own: with several corners loaded, a timing model takes the
# slow corner's clock-to-output at the fast one too.
set corners [list $::env(VIEW_CORNER)]
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/views.tcl

read_db $::env(BUILD_DIR)/final.odb
set views $::env(BUILD_DIR)/views
file mkdir $views
set corner $::env(VIEW_CORNER)

# The models are made from a copy of the functional constraints without the ports' driving cells, which
# would tie the model's input slews to the slow library.
# parasitics of the corner, as extracted from the final DEF
file copy -force $::env(BUILD_DIR)/final_$corner.spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Read the constraints on the extracted wires, so that the port budgets count from the routed clock
# arrivals, and the parasitics once more for the output loads.
set CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $views/${design}_$corner.spef

# Log the periods that the model is timed at, since the constraints take core_clk's from the environment.
puts "views: $corner corner timed at [join [lmap clock [all_clocks] {
    format "%s %.3f ns" [get_name $clock] [get_property $clock period]
}] {, }]"

# timing model
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts [format "views: %s corner, worst setup %.3f ns, worst hold %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# abstract and netlist, once
if {$corner eq "slow"} {
    write_abstract_lef $views/$design.lef
    write_verilog $views/$design.v
}
puts "views: wrote the $corner corner's views"
