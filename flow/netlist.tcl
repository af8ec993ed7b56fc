# Placed netlist

source $::env(FLOW_DIR)/load.tcl
read_db $::env(BUILD_DIR)/3_place.odb
write_verilog $::env(BUILD_DIR)/3_place.v
