# Constraints of one mode for the hand-off

source $::env(FLOW_DIR)/load.tcl

read_db $::env(BUILD_DIR)/final.odb
set CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built 1
read_spef $::env(BUILD_DIR)/views/${design}_slow.spef
read_constraints $::env(VIEW_MODE)
set_propagated_clock [all_clocks]
write_sdc -map_hpins $::env(BUILD_DIR)/views/$design.$::env(VIEW_MODE).sdc
puts "views: wrote the $::env(VIEW_MODE) mode's constraints"
