# Final database

source $::env(FLOW_DIR)/load.tcl

read_db $::env(BUILD_DIR)/5_route.odb

# Write the database, DEF and netlist before any extraction, which drops the router's patches.
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v
puts "flow: wrote final.odb, final.def and final.v"
