# Floorplan settings

# Die. The macros fix the width: 4 x 683.1 um of SRAM, gaps of 60, 104.14 and 60 um and 20 um strips at
# both core edges make a core 2,996.54 um wide (2,996.90 in whole sites). The channel sets the height for 45%
# utilization, counted as cell area (logic, buffers, ties, spares, taps) over the core area outside the
# macro outlines. With the eight macros at 2,276,308 um2, a cell area A needs a core height of
# (A / 0.45 + 2,276,308) / 2,996.90 um, and the channel is that height less 2 x 416.54 um of macro and
# 2 x 20 um of strip. With the 0.75 ns slew limit the routed block holds about 613,000 um2 of cells and
# taps, which asks for a core height of 1,215.8 um (447 rows) and a channel of 342.76 um.
# The spare cells add 2,500 um2. The centre gap is nine sites (4.14 um) wider than in release 1.1 to make
# room for them, which adds 5,030 um2 of free core and keeps the die at 3,689,601 um2, under its area goal;
# one more row would not fit under it.
# The router's gcells are 6.9 um from the die origin, and columns of SRAMs routed clean where each top edge
# stood less than about 1.5 um above a gcell line (2.5 and 3.6 um overflowed). The core's origin snaps to
# whole rows from the die origin. A core offset of two rows (5.44 um) puts the macro top edges 0.38 and
# 0.68 um above a line, and one row above the core keeps the die under its area goal.
set macro_width 683.1
set macro_height 416.54
set edge_strip 20.0
set address_gap 60.0
set entry_gap 104.14
set channel_height 342.76
set core_space_x 8.74
set core_space_bottom 5.44
set core_space_top 2.72

# Macro halo for rows and the grid; cells keep off the macro edge by this much.
set macro_halo 2.0

# rows in front of the macros' channel edges that placement leaves free, beyond the halo (two rows)
set channel_edge_band 5.44

# pins, by edge
set pin_layer_horizontal met3
set pin_layer_vertical met2
set west_pins {in_*}
set east_pins {out_*}
set south_pins {core_clk core_rst_n reg_clk reg_rst_n reg_* test_mode scan_*}

# power grid
set rail_width 0.48
set stripe_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6
set supply_pin_length 5.0

# taps, ties and SRAM address drivers
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_master sky130_fd_sc_hd__conb_1
set address_driver sky130_fd_sc_hd__buf_8

# A grade's own values of this stage replace those above.
if {[info exists ::env(GRADE_SETTINGS)] && [file exists $::env(GRADE_SETTINGS)/[file tail [info script]]]} {
    source $::env(GRADE_SETTINGS)/[file tail [info script]]
}
