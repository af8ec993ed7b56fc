# Metal-only change settings

# Spares that take the change, by role. The stall is formed in the group beside the writer's in_ready flop,
# and the rest in the register file's group and the grid group 35 um east of it.
array set spare {
    stall_inverter spare_control_inverter_0
    stall_nor      spare_control_nor_0
    started        spare_regfile_flop_0
    bit7           spare_regfile_flop_1
    stall_nand     spare_regfile_nand_0
    clear_nand     spare_regfile_nand_1
    next_oai       spare_regfile_oai
    enable_mux     spare_regfile_mux
    regfile_tie    spare_regfile_tie
    keep_nand      spare_grid_e1_s_nand_0
    event_nand     spare_grid_e1_s_nand_1
    read_mux       spare_grid_e1_s_mux
}

# Nets of the register file's decoder, by their names in the synthesized netlist: a write to address 0x02
# (write_access and the address compare), and the compare alone, which the read multiplexer uses.
set status_write_net u_regfile._0045_
set status_address_net u_regfile._0044_
