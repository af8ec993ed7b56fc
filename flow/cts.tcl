# Clock tree and repair

set corners {slow fast}
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/floorplan.tcl
source $::env(FLOW_DIR)/settings/place.tcl
source $::env(FLOW_DIR)/settings/cts.tcl

read_db $::env(BUILD_DIR)/3_place.odb
set CORE_PERIOD $::env(CORE_PERIOD)
read_constraints
set_layout_rc
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
close_strips
set_placement_padding -masters $tie_master -left 1 -right 1

# clock gate copies, leaf drivers and the trunk with its taps
source $::env(PROJECT_DIR)/scripts/clock_gate_split.tcl
source $::env(PROJECT_DIR)/scripts/clock_trunk.tcl
detailed_placement

# Repeat each trunk net whose taps lie far from its buffer, where the stage asks for it: a buffer at the centre
# of its taps drives them, and the trunk's long wire carries one load.
if {[info exists clock_trunk_repeat_distance]} {
    source $::env(PROJECT_DIR)/scripts/clock_trunk_repeat.tcl
}

# Build the trees below the taps and on reg_clk, with each leaf cluster size in turn until one is within
# the target, and rebuild the best if none is. Every sink of these trees is a gate or a leaf driver one
# cell above its registers, so the trees are balanced at their sinks and not behind them.
source $::env(PROJECT_DIR)/scripts/clock_insertion.tcl
set tree_nets [concat $tap_nets reg_clk]
set trials $reports/insertion_cts_trials.txt
file delete $trials
set best ""
set started [clock seconds]
foreach cluster $clock_sink_clusters {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
        -sink_clustering_size $cluster -apply_ndr $clock_ndr -clk_nets $tree_nets -no_insertion_delay
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set latest [report_insertion $trials "leaves$cluster" $insertion_limit]
    read_constraints
    if {$best eq "" || $latest < [lindex $best 1]} { set best [list $cluster $latest] }
    if {$latest <= $clock_target} break
}
if {$cluster != [lindex $best 0]} {
    set cluster [lindex $best 0]
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
        -sink_clustering_size $cluster -apply_ndr $clock_ndr -clk_nets $tree_nets -no_insertion_delay
}
puts [format "flow: clock tree with leaf clusters of %d, latest arrival %.3f ns, took %d s" $cluster [lindex $best 1] \
    [expr {[clock seconds] - $started}]]

# Give a clock net without a tree one buffer. The tree builder leaves a clock of ten registers or fewer
# unbuffered, which sign-off counts as no tree.
foreach clock_port {core_clk reg_clk} {
    set net [[$block findBTerm $clock_port] getNet]
    if {[llength [$net getITerms]] > 1} continue
    set load [lindex [$net getITerms] 0]
    if {[[[$load getInst] getMaster] getName] ni $clock_buffers} {
        insert_buffer -buffer_cell [lindex $clock_buffers 0] -net [get_nets [$net getName]] \
            -buffer_name "${clock_port}_root" -net_name "${clock_port}_root"
        puts "flow: $clock_port had no tree and got a buffer"
    }
}

# Delay reg_clk's tree to the mean arrival of core_clk's with a chain of buffers at its root. In the shift
# mode both clocks come from one source, and a reg_clk tree 1.6 ns shorter made every path between the
# clocks miss hold there by as much, while the reset ports' paths could not take the delay in the
# functional mode.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delays 0
while {[mean_insertion core_clk] - [mean_insertion reg_clk] > $clock_balance} {
    set net [[$block findBTerm reg_clk] getNet]
    insert_buffer -buffer_cell $clock_delay_buffer -net [get_nets [$net getName]] \
        -buffer_name "reg_clk_delay_$delays" -net_name "reg_clk_delay_$delays"
    incr delays
    estimate_parasitics -placement
}
puts [format "flow: reg_clk delayed by %d buffers, mean arrivals %.3f ns (core_clk) and %.3f ns (reg_clk)" $delays \
    [mean_insertion core_clk] [mean_insertion reg_clk]]

# root buffers: where they stand
foreach clock_port {core_clk reg_clk} {
    set net [[$block findBTerm $clock_port] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        puts [format "flow: %s root %s (%s) at %.1f %.1f um" $clock_port [$inst getName] \
            [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# Time the ports from the tree's mean arrival from now on.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(PROJECT_DIR)/scripts/clock_insertion.tcl
file delete $reports/insertion_cts.txt
report_insertion $reports/insertion_cts.txt tree $insertion_limit
read_constraints
estimate_parasitics -placement

# Repair slew and load with scan_en and test_mode free, so that the nets into the test enables of the gate
# copies are repaired too. Held at 0, they were left alone.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup at the slow corner, with the layout tool's own settings from its hook
# The repair's last steps resize and move clock cells, which lengthened the tree by 0.14 ns.
source $::env(PROJECT_DIR)/$::env(FLOW_REPAIR_HOOK)
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp {*}$flow_cts_setup_tool_args

# Repair hold at both corners in the functional mode, with scan_en free so that the scan data inputs are
# held too; flow/hold_shift.tcl repairs the shift mode. test_mode stays at 0, or the reset ports' bypass
# took delay cells on the way that the synchronizers share.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# legalize
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
optimize_mirroring
open_strips
check_placement -verbose
global_connect

# timing of the stage
estimate_parasitics -placement
file delete $reports/timing_cts.txt
foreach corner $corners {
    report_checks -path_delay max -corner $corner -format end -digits 3 >> $reports/timing_cts.txt
    report_checks -path_delay min -corner $corner -format end -digits 3 >> $reports/timing_cts.txt
}
puts [format "flow: worst setup %.3f ns, total negative %.3f ns, worst hold %.3f ns over the corners" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $reports/worst_paths_cts.txt
if {[report_insertion $reports/insertion_cts.txt repaired $insertion_limit] > $insertion_limit} {
    error "flow: the clock tree is over the insertion delay limit"
}
save_stage 4_cts
