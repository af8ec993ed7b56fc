# Spare cell positions of the grade

# Written by scripts/spare_positions.py from the grade's placed layout with this floorplan (channel 391.72 um,
# centre gap 130.82 um): grid lines at a quarter and three quarters of the channel, and one group beside each
# cluster of control and configuration flops. Rerun it after a change of floorplan.
set spare_groups {
    grid_w3_s    205.00   538.56
    grid_w3_n    205.00   737.12
    grid_w2_s    635.00   538.56
    grid_w2_n    635.00   737.12
    grid_w1_s   1063.00   538.56
    grid_w1_n   1063.00   737.12
    grid_c_s    1491.00   538.56
    grid_c_n    1491.00   737.12
    grid_e1_s   1945.68   538.56
    grid_e1_n   1945.68   737.12
    grid_e2_s   2373.68   538.56
    grid_e2_n   2373.68   737.12
    grid_e3_s   2801.68   538.56
    grid_e3_n   2801.68   737.12
    regfile     1897.53   486.88
    regport     1553.21   465.12
    control     1957.47   669.12
    output      2972.70   633.76
}
