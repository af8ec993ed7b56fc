# Global routing settings

# Share of each layer's tracks held back from global routing, met1 to met4
set layer_adjustments {met1 0.05 met2 0.10 met3 0.0 met4 0.0}
set congestion_iterations 50

# lower shares for a route again after repair, in turn, where a track or two still overflow
set relaxed_adjustments {{met1 0.0 met2 0.05} {met1 0.0 met2 0.0}}

# gcell edges that may stay one track over after the last route, for the detailed router
set residual_overflow_edges 2

# Setup slack that repair keeps in hand on the global routes. At 0.3 ns it took a point of utilization for
# no gain after routing.
set routed_setup_margin 0.15

# slew and load margins of repair on the global routes, in percent
set slew_margin 30
set cap_margin 20

# Nets are split every millimetre. A 1.4 mm net that repair had driven with one inv_16 read 0.08 ns of slew
# at its far load on these estimates and 0.756 ns at sign-off, once routed partly on met1, against the 0.75 ns
# limit. Timing at 12.5 ns moved by 0.03 ns.
set max_wire_length 1000

# antennas
set diode_master sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
set sram_gate_area 0.06

# A grade's own values of this stage replace those above.
if {[info exists ::env(GRADE_SETTINGS)] && [file exists $::env(GRADE_SETTINGS)/[file tail [info script]]]} {
    source $::env(GRADE_SETTINGS)/[file tail [info script]]
}
