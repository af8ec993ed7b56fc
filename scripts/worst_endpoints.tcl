# Worst endpoints by unit

# List the worst setup or hold endpoints of the functional mode, one path each, on a sign-off run's layout
# and parasitics, with the unit that each endpoint lies in. Environment: ENDPOINT_RUN (the sign-off run's
# folder), ENDPOINT_CORNER, ENDPOINT_CHECK (setup or hold), ENDPOINT_COUNT, CORE_PERIOD.
set run $::env(ENDPOINT_RUN)
set corner $::env(ENDPOINT_CORNER)
set check $::env(ENDPOINT_CHECK)
set count $::env(ENDPOINT_COUNT)
set ::CORE_PERIOD $::env(CORE_PERIOD)

# layout, libraries and the run's own parasitics
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/[expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/func.sdc
set_propagated_clock [all_clocks]

# one line per endpoint
set side [expr {$check eq "setup" ? "max" : "min"}]
set paths [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
puts [format "endpoints: %s at %s, core_clk %s ns, %d worst" $check $corner $::CORE_PERIOD $count]
puts [format "%-9s %-12s %-60s %s" slack unit endpoint startpoint]
set lines {}
foreach path $paths {
    set end [get_full_name [$path pin]]
    set start [get_full_name [get_property $path startpoint]]
    set unit [lindex [split $end .] 0]
    if {![string match u_* $unit]} { set unit top }
    lappend lines [list [$path slack] $unit $end $start]
}
foreach line [lrange [lsort -real -index 0 $lines] 0 [expr {$count - 1}]] {
    lassign $line slack unit end start
    puts [format "%-9.3f %-12s %-60s %s" [sta::time_sta_ui $slack] $unit $end $start]
}
