# Clock insertion delay check

# Time the final layout at one corner and mode with its extracted parasitics, write the insertion delay of
# each clock pin group to the table, and exit 1 if a pin's clock comes later than the limit.
set project $::env(PROJECT_DIR)
source $project/flow/settings/design.tcl
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set limit $::env(CHECK_LIMIT)
puts "insertion check: $corner corner, $mode mode, limit $limit ns"

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [set ${corner}_lib]
read_liberty $sram_lib
read_def $::env(BUILD_DIR)/final.def
read_spef $::env(BUILD_DIR)/views/${design}_$corner.spef
set ::clock_tree_built 1
read_sdc $project/[expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]/$mode.sdc
set_propagated_clock [all_clocks]

source $project/scripts/clock_insertion.tcl
set latest [report_insertion $::env(CHECK_TABLE) "$corner/$mode" $limit]
if {$latest > $limit} {
    puts "insertion check: FAIL"
    exit 1
}
puts "insertion check: pass"
