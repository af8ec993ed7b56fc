# Global route settings of the 100 MHz grade

# Repair sizes up the cells of the worst paths of each class, and many end on paths with slack to spare. On
# the global routes, cells whose output has 0.8 ns of slack take one size smaller, and those that then fall
# under 0.6 ns or pass 0.5 ns of slew at their output take their size back. The routes of the changed nets
# afterwards took up to 0.3 ns of the slack kept, so 0.6 ns is kept rather than the 0.4 ns first tried.
set size_down_slack 0.8
set size_down_keep 0.6
set size_down_slew 0.5
