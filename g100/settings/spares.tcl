# Spare cell positions of the grade

# Written by scripts/spare_positions.py from the grade's placed layout with this floorplan (channel 391.72 um,
# centre gap 114.72 um): grid lines at a quarter and three quarters of the channel, and one group beside each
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
    grid_e1_s   1929.58   538.56
    grid_e1_n   1929.58   737.12
    grid_e2_s   2357.58   538.56
    grid_e2_n   2357.58   737.12
    grid_e3_s   2785.58   538.56
    grid_e3_n   2785.58   737.12
    regfile     1893.19   478.72
    regport     1529.68   465.12
    control     1966.26   647.36
    output      2971.32   628.32
}
