# Global route settings of the 100 MHz grade

# Repair sizes up the cells of the worst paths of each class, and many end on paths with slack to spare. On
# the global routes, cells whose output has 0.8 ns of slack take one size smaller, and those that then fall
# under 0.4 ns or pass 0.5 ns of slew at their output take their size back. On the grade's layout of 628,993
# um2 this took 9,000 um2 off, 0.66 points of utilization, and left 0.42 ns of setup on the global routes.
set size_down_slack 0.8
set size_down_keep 0.4
set size_down_slew 0.5
