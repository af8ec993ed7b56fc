# Design settings

set design madrid_sbf
set platform_dir $::env(PLATFORM_DIR)

# views
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_lef $::env(SRAM_LEF)
set slow_lib $::env(SLOW_LIB)
set fast_lib $::env(FAST_LIB)
set typical_lib $::env(TYPICAL_LIB)
set sram_lib $::env(SRAM_LIB)

set site unithd
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# routing layers
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met4
set MIN_CLOCK_ROUTING_LAYER met3

# and2_0 next to an o21ai_0 or a fill cell broke npc.2 in the first routed GDS, so repair must not size to it.
set dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dfrtn* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__sdfbb*
    sky130_fd_sc_hd__sdfrtn* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__and2_0}

# A grade's own values of this stage replace those above.
if {[info exists ::env(GRADE_SETTINGS)] && [file exists $::env(GRADE_SETTINGS)/[file tail [info script]]]} {
    source $::env(GRADE_SETTINGS)/[file tail [info script]]
}
