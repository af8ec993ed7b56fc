# Utilization probe: a copy of a layout whose utilization is moved to a given figure

# Reads PROBE_DEF and writes PROBE_OUT with the cell area changed until the utilization, counted as the floorplan check
# counts it, first reaches PROBE_TO (percent). Area is added as copies of one logic cell at the place of an existing
# cell, and taken off by deleting logic gates; flops, latches, clock cells, buffers, inverters, delay cells, taps,
# fill and spare cells stay, so that the scan chains and the other rules of the check read as before.
set project $::env(PROJECT_DIR)
source $project/flow/settings/design.tcl
source $project/flow/settings/floorplan.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(PROBE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {master} { expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu} }
proc counted {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]}
}
set core [$block getCoreArea]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [area [$inst getMaster]]}]
    } elseif {[counted $inst]} {
        set cell_area [expr {$cell_area + [area [$inst getMaster]]}]
    }
}
set free [expr {[$core dx] * double([$core dy]) / $dbu / $dbu - $macro_area}]
set before [expr {100.0 * $cell_area / $free}]
set goal [expr {$::env(PROBE_TO) * $free / 100.0}]

if {$goal > $cell_area} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__nand4_4]
    set anchor ""
    foreach inst [$block getInsts] {
        if {[counted $inst] && [string match *nand2_1 [[$inst getMaster] getName]]} { set anchor $inst; break }
    }
    if {$master eq "NULL" || $anchor eq ""} { puts "utilization probe: FAIL, no cell to copy or no place"; exit 2 }
    lassign [$anchor getLocation] x y
    set count 0
    while {$cell_area < $goal} {
        set inst [odb::dbInst_create $block $master "utilization_probe_$count"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set cell_area [expr {$cell_area + [area $master]}]
        incr count
    }
    set change "added $count copies of [$master getName]"
} else {
    set doomed {}
    foreach inst [$block getInsts] {
        if {$cell_area <= $goal} break
        set name [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]] ||
            ![regexp {__(nand|nor|and|or|xor|xnor|a[0-9]|o[0-9]|mux|maj)} $name]} continue
        set cell_area [expr {$cell_area - [area [$inst getMaster]]}]
        lappend doomed $inst
    }
    foreach inst $doomed { odb::dbInst_destroy $inst }
    set count [llength $doomed]
    set change "deleted $count logic gates"
}
set after [expr {100.0 * $cell_area / $free}]
if {($::env(PROBE_TO) > $before && $after < $::env(PROBE_TO)) || ($::env(PROBE_TO) < $before && $after > $::env(PROBE_TO))} {
    puts [format "utilization probe: FAIL, reached %.2f%% and not %s%%" $after $::env(PROBE_TO)]
    exit 2
}
write_def $::env(PROBE_OUT)
puts [format "utilization probe: %s, %.2f%% to %.2f%%, %s" $change $before $after $::env(PROBE_OUT)]
