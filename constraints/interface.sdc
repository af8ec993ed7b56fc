# Clock margins, derates and ports

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM has a typical view only, so its delays get twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# port groups
set clock_ports [get_ports {core_clk reg_clk}]
set front_in [get_ports {in_valid in_i[*] in_q[*] in_sof in_sob}]
set front_out [get_ports in_ready]
set back_in [get_ports out_ready]
set back_out [get_ports {out_valid out_i[*] out_q[*] out_sof out_eof}]
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set core_test_in [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6]}]
set reg_test_in [get_ports {scan_in[7]}]
set reset_in [get_ports {core_rst_n reg_rst_n}]
set test_out [get_ports {scan_out[*]}]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
foreach group {front_in back_in register_in core_test_in reg_test_in reset_in} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [set $group]
}
set_load 0.030 [all_outputs]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
# The layout flow, with both corners loaded, names the reference register at the slow corner itself. Its
# timer bounds an output by the reference's early arrival for setup and by the late one for hold, where
# sign-off's takes the late and the early. The flow therefore times its outputs from the clock, with the
# reference's late arrival at the slow corner taken off for setup and its early arrival at the fast corner
# for hold: {options setup hold}.
if {[info procs ::port_reference] ne ""} {
    lassign [port_reference core_clk] core_reference core_output
    lassign [port_reference reg_clk] reg_reference reg_output
} else {
    set core_reference [at_mean_arrival core_clk]
    set reg_reference [at_mean_arrival reg_clk]
    set core_output [list $core_reference 0.0 0.0]
    set reg_output [list $reg_reference 0.0 0.0]
}
set budget_in [dict get $port_budget in]
set budget_out [dict get $port_budget out]
set budget_reg [dict get $port_budget reg]
set budget_test [dict get $port_budget test]

# front end
set_input_delay {*}$core_reference -max $budget_in $front_in
set_input_delay {*}$core_reference -min 0.0 $front_in
set_output_delay {*}[lindex $core_output 0] -max [expr {$budget_in - [lindex $core_output 1]}] $front_out
set_output_delay {*}[lindex $core_output 0] -min [expr {0.0 - [lindex $core_output 2]}] $front_out

# range transform
set_input_delay {*}$core_reference -max $budget_out $back_in
set_input_delay {*}$core_reference -min 0.0 $back_in
set_output_delay {*}[lindex $core_output 0] -max [expr {$budget_out - [lindex $core_output 1]}] $back_out
set_output_delay {*}[lindex $core_output 0] -min [expr {0.0 - [lindex $core_output 2]}] $back_out

# register port
set_input_delay {*}$reg_reference -max $budget_reg $register_in
set_input_delay {*}$reg_reference -min 0.0 $register_in
set_output_delay {*}[lindex $reg_output 0] -max [expr {$budget_reg - [lindex $reg_output 1]}] $register_out
set_output_delay {*}[lindex $reg_output 0] -min [expr {0.0 - [lindex $reg_output 2]}] $register_out

# resets, test and scan
set_input_delay {*}$core_reference -max $budget_test $core_test_in
set_input_delay {*}$core_reference -min 0.0 $core_test_in
set_input_delay {*}$reg_reference -max $budget_test $reg_test_in
set_input_delay {*}$reg_reference -min 0.0 $reg_test_in
set_output_delay {*}[lindex $core_output 0] -max [expr {$budget_test - [lindex $core_output 1]}] $test_out
set_output_delay {*}[lindex $core_output 0] -min [expr {0.0 - [lindex $core_output 2]}] $test_out

# slew
# At ss the cells' tables are sampled at seven loads, and their fifth load point gives 0.40 to 0.78 ns of
# output slew (buf_4 to a21oi_1). Beyond it the tables take one coarse step to about 1.6 ns, where each
# cell's 1.45 to 1.5 ns limit lies. Data slew is held to 0.75 ns, so that delays come from the densely
# sampled part of the tables. The SRAM view sets 40 ps on the address pins, which no cell meets, so those
# pins are held to this limit instead, and each has its own driver beside it (the layout's copy of the view
# sets 0.1 ns there).
set_max_transition 0.75 [current_design]
