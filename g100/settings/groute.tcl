# Global route settings of the 100 MHz grade

# Repair sizes up the cells of the worst paths of each class, and many end on paths with slack to spare. On
# the global routes, cells whose output has 0.8 ns of slack take one size smaller, and those that then fall
# under 0.6 ns or pass 0.5 ns of slew at their output take their size back. The routes of the changed nets
# afterwards took up to 0.3 ns of the slack kept, so 0.6 ns is kept rather than the 0.4 ns first tried.
set size_down_slack 0.8
set size_down_keep 0.6
set size_down_slew 0.5

# Repair slew on the global routes 35% under the limit rather than 30%. A layout in base 1.2's outline missed the
# 0.75 ns limit by 2 ps on two nets whose detailed routes ran a third longer than their global routes (g21-c3).
set slew_margin 35
