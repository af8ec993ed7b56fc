# Scan shift mode

# core_clk and reg_clk, both 20 MHz from one tester source
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

# Hold scan on: test_mode at 1 lets the reset ports drive both domains directly.
set_case_analysis 1 [get_ports test_mode]
# Hold the shift on: scan_en at 1 selects the chains and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

set port_budget {in 10.0 out 10.0 reg 10.0 test 10.0}
source [file join [file dirname [info script]] interface.sdc]

# reset ports
# In shift the reset ports drive both domains directly, so they are timed like the other test inputs.
set_input_delay {*}$core_reference -max $budget_test [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg_reference -max $budget_test [get_ports reg_rst_n]
set_input_delay {*}$reg_reference -min 0.0 [get_ports reg_rst_n]
