# Functional mode of the 100 MHz grade

if {![info exists ::CORE_PERIOD]} {
    set ::CORE_PERIOD [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 10.0}]
}

# core_clk
create_clock -name core_clk -period $::CORE_PERIOD [get_ports core_clk]

# reg_clk
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Hold scan off in functional operation: test_mode at 0 keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]
# Hold the scan shift off: scan_en at 0 selects functional data and lets the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# The test ports carry no data in func and take the output stream's budget (the grade's limits): 10 ns, as
# in the base, would leave nothing of a 10.0 ns cycle.
set port_budget {in 5.0 out 6.25 reg 18.0 test 6.25}
source [file join [file dirname [info script]] .. interface.sdc]

# crossings between core_clk and reg_clk
# Request, response and reset copies cross through two-flop synchronizers, and the held address, data and
# read data are sampled only after a synchronized level, so only the wire delay needs a bound.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The same bound holds towards the core.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The same holds towards the core.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# reset ports
# Both resets are asserted asynchronously and released through a synchronizer in each domain, the core's copy
# of reg_rst_n through a two-flop synchronizer, so only the wire to the synchronizers needs a bound.
set_max_delay 10.0 -ignore_clock_latency -from $reset_in
# The release is resynchronized in every domain, so a hold check from the port has no meaning.
set_false_path -hold -from $reset_in
