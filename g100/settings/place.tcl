# Placement settings of the 100 MHz grade

# Timing-driven placement keeps the buffers and sizes of its own repair passes, 6,600 rebuffer cells and
# about 35,000 um2 in the grade's first layout in base 1.2's outline. The grade drops them and leaves the
# repair to the placement's own repair steps after it, which add only what the slack and slew still need.
set placement_repair_overflow 0
