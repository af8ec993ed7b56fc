# Clock tree settings

# tree cells
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

# Sign-off holds the port registers to 0.5 ns of the mean arrival, with macros. The bound leaves 50 ps of
# that for routing beyond the builder's own reserve.
set clock_max_skew 0.45

# The trunk's default rule of double spacing took met3 tracks from the estimator's multipliers, where the
# channel's global routes overflowed.
set clock_ndr none

# Leaf cluster sizes of the trees below the taps, tried in turn until the latest arrival is within
# clock_target. The target is 0.3 ns under 3.2 ns, since repair, routing and extraction at the slow
# corner added that much to the estimate.
set clock_sink_clusters {28 20 24}
set clock_target 2.9

# trunk: three buffers for each half of the channel beside the core_clk port, and taps at the
# centres of equal shares of the clock's sinks. Each far trunk net runs about 1.4 mm to the die's end, and
# with two buffers a side the far one's eight taps read 0.755 ns of slew at ss against the 0.75 ns limit.
set clock_tap_buffer sky130_fd_sc_hd__clkbuf_16

# Trunk buffers of a half, nearest taps first. The nearest trunk's short wire put its taps 0.4 ns ahead of
# the far trunk's at ss, most of the spread of the arrivals, so it gets a smaller buffer.
set clock_trunk_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_16}
set clock_taps 32
set clock_trunks_per_side 3

# Registers and SRAM pins straight on a clock port get a driver per group, in the place of a gate.
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_8

# Copies of each clock gate, each beside a group of its registers that it can drive alone. The load of a
# group is estimated as its pins and the half perimeter of its box. At 0.036 pF the slew at the registers
# stays near 0.2 ns at the slow corner and within 0.145 ns at the typical one, under sign-off's 150 ps.
set gate_copy_master sky130_fd_sc_hd__sdlclkp_4
set gate_load_limit 0.036
set clock_pin_load 0.0018
set clock_wire_load 0.0003

# reg_clk's mean arrival is brought within this much of core_clk's by buffers at its root
set clock_delay_buffer sky130_fd_sc_hd__clkbuf_4
set clock_balance 0.1

# insertion delay limit at every flop and macro clock pin
set insertion_limit 3.5

# repair after the tree, with the ports timed from the tree's mean arrival
set setup_margin 0.3
set hold_margin 0.15

# The shift mode's hold margin. It applies to every scan hop: 0.3 ns took 8,900 delay cells.
set shift_hold_margin 0.15

# A grade's own values of this stage replace those above.
if {[info exists ::env(GRADE_SETTINGS)] && [file exists $::env(GRADE_SETTINGS)/[file tail [info script]]]} {
    source $::env(GRADE_SETTINGS)/[file tail [info script]]
}
