# Layout tool settings for the ECO repair

# Keep the logic, the port buffers and the tie cells, which the repairs may otherwise rebuild, take out
# or merge.
set_opt_config -keep_logic 1 -keep_port_buffers 1 -keep_tie_cells 1

# Rebuild no cones of logic, and never place the die again from where its cells stand.
set eco_setup_tool_args {-skip_remap -skip_placing_again}
set eco_hold_tool_args {-skip_placing_again}
