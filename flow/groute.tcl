# Global route, repair and antennas

set corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/floorplan.tcl
source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/settings/groute.tcl

read_db $::env(BUILD_DIR)/4_cts.odb
set CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layout_rc
set_dont_use $dont_use
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# global route, each congestion report written afresh
file delete $reports/congestion.rpt $reports/congestion_repaired.rpt $reports/congestion_incremental.rpt $reports/congestion_antennas.rpt
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
set_placement_padding -masters $tie_master -left 1 -right 1
set started [clock seconds]
global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion.rpt \
    -allow_congestion -verbose
puts "flow: global route took [expr {[clock seconds] - $started}] s"

# repair on the global routes, with the port budgets from the routes' clock arrivals
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
puts [format "flow: worst setup %.3f ns before repair on the global routes" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
global_route -start_incremental
# Repair slew with scan_en free, so its nets to the clock gates' test enables are repaired too, and with
# margins, because these estimates read up to 26% under the extracted slew of a long single-sink net (0.755 ns
# against the 0.75 ns limit) and 7% under the extracted load on an SRAM data output (29.5 fF against 27.56).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $routed_setup_margin -skip_last_gasp
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# Size down cells with slack to spare, where the stage asks for it.
if {[info exists size_down_slack]} { source $::env(PROJECT_DIR)/scripts/size_down.tcl }
close_strips
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
open_strips
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt -allow_congestion

# The router writes a congestion report only where edges overflow. The first route, ahead of repair, may
# keep a track or two; the routes after repair must have none. Where they do, route every net again with
# less held back on the lower layers. The last track of overflow sits at a macro edge and moves with
# every repair, and the detailed router finishes such places without violations. These routes leave the
# late nets no way of their own, which otherwise held the last track.
proc overflowed {report} { expr {[file exists $report] && [file size $report] > 0} }
foreach relaxed $relaxed_adjustments {
    if {![overflowed $reports/congestion_repaired.rpt]} break
    file rename -force $reports/congestion_repaired.rpt $reports/congestion_incremental.rpt
    foreach {layer share} $relaxed { set_global_routing_layer_adjustment $layer $share }
    puts "flow: routing again with adjustments $relaxed"
    global_route -congestion_iterations $congestion_iterations -congestion_report_file $reports/congestion_repaired.rpt \
        -allow_congestion -critical_nets_percentage 0
}
# A few edges one track over may stay for the detailed router, which must then finish without violations.
# The base 1.2 placement kept one such edge in the estimator's lag products through every route, at 65%
# local density.
proc residual_overflow {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set edges [regexp -all {violation type} $text]
    set over 0
    foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
        set over [expr {max($over, $usage - $capacity)}]
    }
    if {[llength [regexp -all -inline {capacity:\d+ usage:\d+} $text]] != $edges} { return [list $edges 99] }
    list $edges $over
}
if {[overflowed $reports/congestion_repaired.rpt]} {
    lassign [residual_overflow $reports/congestion_repaired.rpt] edges over
    if {$edges > $residual_overflow_edges || $over > 1} {
        error "flow: global routes overflow after repair on $edges edges by up to $over tracks, see reports/congestion_repaired.rpt"
    }
    puts "flow: $edges gcell edges one track over after repair, left to the detailed router"
} else {
    puts "flow: global routes without overflow after repair"
}

# Give the SRAM inputs a gate area, which their LEF lacks, so that the nets into them are judged.
foreach master [[ord::get_db] getLibs] {
    foreach macro [$master getMasters] {
        if {[$macro getName] ne $sram_master} continue
        foreach mterm [$macro getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} {
                [$mterm createDefaultAntennaModel] addGateAreaEntry $sram_gate_area
            }
        }
    }
}

# antennas
repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect
check_antennas -report_file $reports/antenna_groute.rpt

# Repair slew again after the antenna repeaters, which lengthened some input nets (scan_in[7] reached 1.78 ns
# at sign-off behind a port buffer that had been sized for the shorter net).
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports scan_en]
close_strips
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
open_strips
global_route -end_incremental -congestion_report_file $reports/congestion_antennas.rpt -allow_congestion
if {[overflowed $reports/congestion_antennas.rpt]} {
    lassign [residual_overflow $reports/congestion_antennas.rpt] edges over
    if {$edges > $residual_overflow_edges || $over > 1} {
        error "flow: global routes overflow after the repair behind the antennas, see reports/congestion_antennas.rpt"
    }
    puts "flow: $edges gcell edges one track over after the antenna repair, left to the detailed router"
}
check_antennas -report_file $reports/antenna_groute_repaired.rpt

estimate_parasitics -global_routing
puts [format "flow: worst setup %.3f ns, total negative %.3f ns, worst hold %.3f ns after global route at %s ns" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $CORE_PERIOD]
save_stage 5_groute
