# Floorplan

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/floorplan.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $design
set CORE_PERIOD $::env(CORE_PERIOD)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# die from the macro columns and the channel, in whole sites and rows
set site_width 0.46
set row_height 2.72
set core_width [expr {4 * $macro_width + 2 * $address_gap + $entry_gap + 2 * $edge_strip}]
set core_height [expr {2 * $macro_height + $channel_height + 2 * $edge_strip}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set die_width [expr {$core_width + 2 * $core_space_x}]
set die_height [expr {$core_space_bottom + $core_height + $core_space_top}]
# The core's top gets 2 nm more, because the row count is taken by a floor of the height and lost a row to
# rounding.
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_space_x $core_space_bottom [expr {$core_space_x + $core_width}] \
        [expr {$core_space_bottom + $core_height + 0.002}]]
source $platform_dir/make_tracks.tcl
set_layout_rc
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
puts [format "flow: die %.2f x %.2f um, core %.2f x %.2f um, channel %.2f um" $die_width $die_height \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $channel_height]

# Macros. Column = band, west to east; row = bank, north row bank 0. Port 0 (south and west edges in R0)
# turns to the channel, and columns 0/1 and 2/3 mirror so their address edges face one gap.
proc macro_slot {name} {
    if {[regexp {bank\D*(\d+).*band\D*(\d+)} $name -> bank band]} { return [list $bank $band] }
    if {[regexp {band\D*(\d+).*bank\D*(\d+)} $name -> band bank]} { return [list $bank $band] }
    set numbers [regexp -all -inline {\d+} $name]
    if {[llength $numbers] == 0} { error "flow: no bank or band in macro name $name" }
    set index [lindex $numbers 0]
    return [list [expr {$index / 4}] [expr {$index % 4}]]
}
set column_x [list [expr {$core_x + $edge_strip}]]
lappend column_x [expr {[lindex $column_x 0] + $macro_width + $address_gap}]
lappend column_x [expr {[lindex $column_x 1] + $macro_width + $entry_gap}]
lappend column_x [expr {[lindex $column_x 2] + $macro_width + $address_gap}]
set row_y [list [expr {$core_top - $edge_strip - $macro_height}] [expr {$core_y + $edge_strip}]]
set orientation {{MY R0 MY R0} {R180 MX R180 MX}}
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    lassign [macro_slot [$inst getName]] bank band
    set x [expr {round([lindex $column_x $band] * $dbu)}]
    set y [expr {round([lindex $row_y $bank] * $dbu)}]
    $inst setOrient [lindex $orientation $bank $band]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "flow: macro [$inst getName] bank $bank band $band at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]"
    incr placed
}
if {$placed != 8} { error "flow: found $placed SRAM macros, not 8" }
source $::env(PROJECT_DIR)/scripts/check_macros.tcl

# rows around the macros
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
set channel_low [expr {$core_y + $edge_strip + $macro_height}]
set channel_high [expr {$channel_low + $channel_height}]
set gap_low [expr {[lindex $column_x 1] + $macro_width + 5.0}]
set gap_high [expr {[lindex $column_x 2] - 5.0}]
# A grade that must fit another layout's slot takes that layout's pins instead.
if {[info exists pin_reference]} {
    source $::env(PROJECT_DIR)/scripts/reference_pins.tcl
} else {
    set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:[expr {$channel_low + 10}]-[expr {$channel_high - 10}]
    set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:[expr {$channel_low + 10}]-[expr {$channel_high - 10}]
    set_io_pin_constraint -pin_names [get_ports $south_pins] -region bottom:$gap_low-$gap_high
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1 -min_distance_in_tracks
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master

# supplies
add_global_connection -net vccd1 -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -pin_pattern {^VPB$}
add_global_connection -net vccd1 -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -pin_pattern {^VNB$}
add_global_connection -net vssd1 -pin_pattern {^vssd1$}
global_connect

# power grid: met1 rails and met4 stripes over the rows, met5 over the whole die to its west and east edges
set_voltage_domain -power vccd1 -ground vssd1
define_pdn_grid -name core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $stripe_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $stripe_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# The met5 stripes join each macro's met4 ring.
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
    -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen
source $::env(PROJECT_DIR)/scripts/supply_pins.tcl

# ties: one tie cell beside each tied pin, port 1 of the macros included
set_placement_padding -masters $tie_master -left 1 -right 1
repair_tie_fanout -separation 1 $tie_master/LO
repair_tie_fanout -separation 1 $tie_master/HI

# SRAM address drivers
source $::env(PROJECT_DIR)/scripts/address_drivers.tcl

# tie cells outside the channel, after the address drivers have their sites
source $::env(PROJECT_DIR)/scripts/strip_ties.tcl

# scan flops
source $::env(PROJECT_DIR)/scripts/scan_swap.tcl

# spare cells
source $::env(PROJECT_DIR)/scripts/spare_cells.tcl

global_connect
foreach net {vccd1 vssd1} {
    check_power_grid -net $net -floorplanning
    puts "flow: $net grid is connected"
}
save_stage 2_floorplan
