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

# Leaf cluster sizes, tried in turn until the tree's latest arrival is within clock_target. The builder's
# depth jumps by up to four levels with small changes in its sinks, so one size does not hold for every
# placement. The target leaves 0.3 ns of the limit for repair and routing, which added that much before.
set clock_sink_clusters {20 24 16 28}
set clock_target 3.15

# Copies of each clock gate beside groups of at most 20 of its registers within 200 um. Gates whose
# registers spread over 1.6 mm of the channel otherwise drive deep subtrees of their own, and the
# builder balances the whole tree to them.
set gate_copy_master sky130_fd_sc_hd__sdlclkp_4
set gate_group_size 20
set gate_group_span 200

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
