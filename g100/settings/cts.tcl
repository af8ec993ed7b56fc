# Clock tree settings of the 100 MHz grade

# Gate copies are sized to their load. The base's estimate took 1.8 fF a clock pin, where the reset flops have
# 2.4, so eleven of them and their wire came to 0.047 pF and 147.5 ps at the typical corner (g100-p2). Each
# pin now counts at its capacitance in the library. A load of 0.038 pF gives about 123 ps at the typical
# corner on sdlclkp_4, as do 0.022 pF on sdlclkp_2 and 0.0115 pF on sdlclkp_1, whose clock pins draw less
# power in every cycle.
set clock_pin_load library
set gate_load_limit 0.038
set gate_copy_sizes {
    sky130_fd_sc_hd__sdlclkp_1 0.0115
    sky130_fd_sc_hd__sdlclkp_2 0.022
    sky130_fd_sc_hd__sdlclkp_4 0.038
}

# Each tap buffer drives only the root buffer of its tree beside it. As clkbuf_16 the 32 taps drew 43 uW
# each and loaded the trunk nets, whose far ends reached 0.68 ns of slew at the slow corner.
set clock_tap_buffer sky130_fd_sc_hd__clkbuf_8

# Room for one spare flop on the leaves beside each spare group. A spare sdfrtp_1 clock pin (2.44 fF) and 60 um
# of wire at the estimate's 0.3 fF per um come to 0.020 pF, so a leaf with a clock pin or its gate within 60 um of
# a spare flop is beside the group, and one further away would need more than the room. The copies of a gate carry
# one enable, so of each gate only the copy nearest to the group keeps the room, and its load with the room stays
# within its master's limit. The layout stage measures from cell centres before legalization and repair move the
# registers (13 um for one in a hundred), so it reaches spare_leaf_margin further and gives the room to every copy
# within that margin of the nearest.
set spare_leaf_room 0.020
set spare_leaf_reach 60
set spare_leaf_margin 10

# In base 1.2's outline the far taps of the west trunk read 0.77 ns of slew at ss on a routed layout (g21-f1),
# over the 0.75 ns limit, because each trunk net runs up to 1.4 mm to its last tap. A trunk whose farthest tap
# lies more than 900 um from its buffer gets a repeater at the centre of its taps, which leaves the long wire
# one load. A rule of double width and spacing on the trunk nets was tried first and gave 0.85 ns (g21-f2),
# because the wider wire's capacitance outweighed its lower resistance.
set clock_trunk_repeat_distance 900
set clock_trunk_repeater sky130_fd_sc_hd__clkbuf_16
