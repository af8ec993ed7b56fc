# SRAM address slew check

# Time the final layout at the slow corner with its extracted parasitics and hold the slew at every port 0
# address pin of the SRAMs to the limit; exit 1 if one is over.
set project $::env(PROJECT_DIR)
source $project/flow/settings/design.tcl
set limit $::env(CHECK_LIMIT)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_def $::env(BUILD_DIR)/final.def
read_spef $::env(BUILD_DIR)/views/${design}_slow.spef
set ::clock_tree_built 1
read_sdc $project/[expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/func.sdc
set_propagated_clock [all_clocks]

set over {}
set worst 0.0
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach iterm [$inst getITerms] {
        if {![string match addr0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set slew [get_property [get_pins $name] slew_max]
        incr count
        if {$slew > $worst} { set worst $slew; set worst_pin $name }
        if {$slew > $limit} { lappend over $name }
    }
}
puts [format "sram slew check: %d address pins, worst %.3f ns at %s, limit %.3f ns" $count $worst $worst_pin $limit]
if {$count == 0 || [llength $over]} {
    puts "sram slew check: FAIL, [llength $over] pins over, such as [lrange $over 0 4]"
    exit 1
}
puts "sram slew check: pass"
