# Placed-stage timing

source $::env(FLOW_DIR)/load.tcl

read_db $::env(BUILD_DIR)/3_place.odb
set_layout_rc
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# Time the placed design at the slow corner with ideal clocks and placement parasitics, once at the base
# period and once at the ECO's.
set CORE_PERIOD $::env(CORE_PERIOD)
read_constraints
estimate_parasitics -placement
set summary [open $reports/timing_placed.txt a]
puts $summary [format "core_clk %s ns: worst setup slack %.3f ns, total negative %.3f ns, worst hold slack %.3f ns" \
    $CORE_PERIOD [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 10 -format full -fields {slew cap fanout} -digits 3 \
    > $reports/worst_paths_$CORE_PERIOD.txt
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -format end -digits 3 \
    > $reports/worst_ends_$CORE_PERIOD.txt
report_check_types -max_slew -max_capacitance -violators -digits 3 > $reports/electrical_$CORE_PERIOD.txt
puts "flow: timing at $CORE_PERIOD ns written"

# slew at the SRAM address pins, which their drivers hold
set worst 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
        if {![string match addr0* [[$iterm getMTerm] getName]]} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    }
}
puts $summary [format "  worst slew at an SRAM address pin %.3f ns (%s)" $worst $worst_pin]
close $summary
