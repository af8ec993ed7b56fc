# ECO settings

# cap on the instances touched over all rounds, counted against the base layout
set touched_limit 1500

# The start's parasitics come from sign-off's extractor and its port budgets from the register that sign-off
# takes, but the changed nets are timed on estimates, so the ends keep a margin. At 12.5 ns the base meets
# timing by about 0.35 ns, and its worst ends are the ways from scan inputs to their chains' first flops,
# whose capture clocks are early. The setup margin of 0.5 ns has the ECO repair those ends and the functional
# ends near them. A hold margin of 0.15 ns made repair add 1,998 cells for 35 ends.
set eco_setup_margin 0.5
set eco_hold_margin 0.05

# Clock network cells by master: buffers, inverters and gates are passed through, anything else is a sink.
set clock_cell_pattern {__(clkbuf|clkinv|clkinvlp|clkdlybuf4s[0-9]+|buf|inv|dlygate4sd[0-9]|sdlclkp|dlclkp)_}

# antenna repair and routing again, at most this often
set antenna_rounds 3
