# Spare cell settings

# One group: the cell mix of a late change of function, about 139 um2. The flops take a reset, the buffer
# drives 1 mm of met4 at the slow corner within the slew limit, and the diodes mend antennas that a metal-only
# change cannot mend with a new cell. The two rows of a group are filled in this order.
set spare_rows {
    {sdfrtp_1 flop 2 mux2_1 mux 1 buf_8 buffer 1}
    {conb_1 tie 1 nand2_1 nand 2 nor2_1 nor 2 inv_2 inverter 2 a21oi_1 aoi 1 o21ai_1 oai 1 xor2_1 xor 1 diode_2 diode 2}
}
set spare_library sky130_fd_sc_hd__

# Groups by name and the lower left corner of their first row, in um. Fourteen spread over the channel in
# two lines of seven, where the logic lies evenly (7.8 to 12.2% of the cell area in each 300 um of width in
# release 1.1), and one beside each cluster of control and configuration registers, at the places that
# those clusters took in the release 1.1 layout (east of the centre gap moved 4.14 um with its widening):
# the register file's status, hop order, threshold and count registers, the register port's request and
# response flops, the writer's and solver's frame state, and the output's valid flag.
set spare_groups {
    grid_w3_s  205 528   grid_w3_n  205 699
    grid_w2_s  635 528   grid_w2_n  635 699
    grid_w1_s 1063 528   grid_w1_n 1063 699
    grid_c_s  1491 528   grid_c_n  1491 699
    grid_e1_s 1919 518   grid_e1_n 1919 699
    grid_e2_s 2347 528   grid_e2_n 2347 699
    grid_e3_s 2775 528   grid_e3_n 2775 699
    regfile   1884 536
    regport   1644 474
    control   1874 660
    output    2844 716
}

# A grade's own values of this stage replace those above.
if {[info exists ::env(GRADE_SETTINGS)] && [file exists $::env(GRADE_SETTINGS)/[file tail [info script]]]} {
    source $::env(GRADE_SETTINGS)/[file tail [info script]]
}
