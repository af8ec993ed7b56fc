# Layout tool settings for the flow's setup repair after the clock tree

# Before detailed routing, a setup repair of this layout tool first sizes every cell of the design together
# once any end misses its margin (its message RSZ-9969). With the port budgets timed as sign-off times them,
# a few ends lie under the clock tree stage's margin, and that step sized 2,292 cells, most of them up.
# -few_cells keeps the repair to steps that change a few cells at a time, each timed.
set flow_cts_setup_tool_args {-few_cells}
