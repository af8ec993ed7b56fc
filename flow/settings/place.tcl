# Placement settings

set place_density 0.55
set timing_driven 1
set routability_driven 0

# Soft blockages keep the placer's logic out of the gaps between macro columns, whose mouths the channel's
# wires need. The address drivers placed there are FIRM and stay.
set gap_blockages 1

# scan chains
set chain_count 8
set strip_width 20.0
set lockup_master sky130_fd_sc_hd__dlxtn_1
set scan_out_buffer sky130_fd_sc_hd__buf_2
