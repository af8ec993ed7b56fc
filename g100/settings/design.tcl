# Design settings of the 100 MHz grade

# Count the reg_clk lockup latch in the port budgets' mean clock arrival at its falling edge, as sign-off
# does. Without it the flow took u_regport.held_addr[2] as the reference register where sign-off took
# u_regport.held_wdata[0], and the 44 reg_clk ports read 33.4 ps apart at the slow corner.
set port_mean_falling_edge 1
