# Placement settings

set place_density 0.72
set timing_driven 1
set routability_driven 0

# setup slack that repair keeps in hand at the placement, for the clock tree and the routes
set placed_setup_margin 0.4

# Soft blockages keep the placer's logic out of the gaps between macro columns and out of a strip of the
# channel in front of each gap, where the address, clock and register-port wires turn into the channel.
# The address drivers placed in the gaps are FIRM and stay.
set gap_blockages 1
set gap_mouth_depth 8.0

# reset synchronizer stages that take a reset port, with that port, and their distance into the channel
set reset_ports {
    u_core_reset.* core_rst_n
    u_core_reset_copy.* core_rst_n
    u_reg_reset.* reg_rst_n
    u_regfile.u_reg_reset_sync.* reg_rst_n
}
set reset_flops [dict keys $reset_ports]
set reset_flop_inset 12.0

# scan chains
set chain_count 8
set strip_width 20.0
set lockup_master sky130_fd_sc_hd__dlxtn_1
set scan_out_buffer sky130_fd_sc_hd__buf_2

# A grade's own values of this stage replace those above.
if {[info exists ::env(GRADE_SETTINGS)] && [file exists $::env(GRADE_SETTINGS)/[file tail [info script]]]} {
    source $::env(GRADE_SETTINGS)/[file tail [info script]]
}
