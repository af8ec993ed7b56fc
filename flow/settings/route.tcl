# Detailed routing settings

set route_iterations 64
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# A grade's own values of this stage replace those above.
if {[info exists ::env(GRADE_SETTINGS)] && [file exists $::env(GRADE_SETTINGS)/[file tail [info script]]]} {
    source $::env(GRADE_SETTINGS)/[file tail [info script]]
}
