# ECO settings

# cap on the instances touched over all rounds, counted against the base layout
set touched_limit 1500

# The layout tool's extraction reads more load than the sign-off's on long nets, and its port budgets count
# from a register that clocks earlier, so its slacks mostly lie below the sign-off's. One path read 13 ps
# above it on the base layout, which these margins cover.
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# Clock network cells by master: buffers, inverters and gates are passed through, anything else is a sink.
set clock_cell_pattern {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|buf|inv|dlygate4sd[0-9]|sdlclkp|dlclkp)_}

# antenna repair and routing again, at most this often
set antenna_rounds 3
