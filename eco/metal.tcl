# Metal-only change: status bit 7

source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/floorplan.tcl
source $::env(FLOW_DIR)/settings/groute.tcl
source $::env(FLOW_DIR)/settings/route.tcl
source $::env(PROJECT_DIR)/eco/metal_settings.tcl

set out $::env(METAL_OUT)
file mkdir $out
read_db $::env(METAL_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "metal: start $::env(METAL_START)"

proc um {value} { expr {$value / double($::dbu)} }

proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "metal: no instance $name" }
    return $inst
}

proc pin_net {name pin} {
    set net [[[find_instance $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "metal: $name/$pin is not connected" }
    return $net
}

# a net by name, checked against the function of the cell that drives it (any size)
proc driven_net {name function} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "metal: no net $name" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
            if {[regexp "__${function}_\\d+\$" [$driver getName]]} { return $net }
            error "metal: $name is driven by [$driver getName], not $function"
        }
    }
    error "metal: $name has no driver"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Of the nets that carry a signal through buffers and pairs of inverters, the one with a load nearest to a
# cell. Taking the signal there keeps the new wire, and the load that it adds to the net, short.
proc nearest_copy {start inst} {
    set pending [list $start 0]
    set best ""
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set gap [distance $load $inst]
            if {!$inverted && ($best eq "" || $gap < [lindex $best 0])} { set best [list $gap $net] }
            set master [[$load getMaster] getName]
            if {[regexp {__(buf|clkbuf)_\d+$} $master]} {
                set output [[$load findITerm X] getNet]
                if {$output ne "NULL"} { lappend pending $output $inverted }
            } elseif {[regexp {__(inv|clkinv)_\d+$} $master]} {
                set output [[$load findITerm Y] getNet]
                if {$output ne "NULL"} { lappend pending $output [expr {!$inverted}] }
            }
        }
    }
    puts [format "metal: %s taken from %s, a load %.1f um from %s" [$start getName] [[lindex $best 1] getName] \
        [um [lindex $best 0]] [$inst getName]]
    return [lindex $best 1]
}

# Of the clock nets that drive the clock pins of flops near a cell, the nearest one whose driver matches.
proc nearest_leaf {inst driver_pattern} {
    set best ""
    foreach flop [$::block getInsts] {
        if {![string match *__sdf* [[$flop getMaster] getName]] || [string match spare_* [$flop getName]]} continue
        set net [[$flop findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
        }
        if {$driver eq "" || ![regexp $driver_pattern [$driver getName]]} continue
        set gap [distance $flop $inst]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $net $flop] }
    }
    if {$best eq ""} { error "metal: no clock leaf matches $driver_pattern" }
    return [lrange $best 1 2]
}

# Move a pin to another net. Every net that gains or loses a pin is routed again. The spares and their tie
# nets are dont_touch, which the database enforces on every connection, so the mark is lifted for the edit
# and set again after it.
set rerouted [dict create]
proc rewire {name pin net} {
    set inst [find_instance $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} { lappend held $old [$old isDoNotTouch] }
    foreach {object mark} $held { $object setDoNotTouch 0 }
    if {$old ne "NULL"} {
        dict set ::rerouted [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    foreach {object mark} $held { $object setDoNotTouch $mark }
    dict set ::rerouted [$net getName] $net
    puts [format "metal: %-28s %-7s %s -> %s" $name $pin [expr {$old eq "NULL" ? "open" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "metal: net $name exists" }
    return $net
}

# cells by name with master, place and orientation, fill included
proc cell_table {} {
    set table [dict create]
    foreach inst [$::block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $table
}
set cells_before [cell_table]

# Lock every cell, since the router moves neighbours that are not locked, and open the routes for an
# incremental change.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_layout_rc
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }
global_route -start_incremental

# signals that the change takes from the design
set in_ready [pin_net u_writer.in_ready\$_DFF_PP0_ Q]
set core_reset [pin_net u_regfile.status\[0\]\$_DFF_PP0_ RESET_B]
set status_write [driven_net $status_write_net and2b]
set status_address [driven_net $status_address_net and3]
set wdata7 [nearest_copy [pin_net u_regport.held_wdata\[7\]\$_DFF_P_ Q] [find_instance $spare(clear_nand)]]
set read_value7 [pin_net u_regfile.core_rdata\[7\]\$_DFF_PP0_ D]
set status_enable [pin_net u_regfile.u_status_gate.u_cell GATE]
set in_valid [nearest_copy [[$block findBTerm in_valid] getNet] [find_instance $spare(stall_inverter)]]

# the status register's gated clock: of the copies of its gate, the one nearest the spare flop
set status_gates {}
set best ""
foreach iterm [$status_enable getITerms] {
    if {[[$iterm getMTerm] getName] ne "GATE"} continue
    set gate [$iterm getInst]
    lappend status_gates [$gate getName]
    set gap [distance $gate [find_instance $spare(bit7)]]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $gate] }
}
set status_gate [lindex $best 1]
set status_clock [[$status_gate findITerm GCLK] getNet]
set status_neighbour ""
foreach iterm [$status_clock getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} { set status_neighbour [$iterm getInst]; break }
}
puts [format "metal: status gates %s; %s at %.1f um from the spare flop drives %d pins" [join $status_gates {, }] \
    [$status_gate getName] [um [lindex $best 0]] [llength [$status_clock getITerms]]]
lassign [nearest_leaf [find_instance $spare(started)] {__clkbuf_}] free_clock free_neighbour
puts [format "metal: status clock %s beside %s; free clock %s beside %s, %.1f um from the spare flop" \
    [$status_clock getName] [$status_neighbour getName] [$free_clock getName] [$free_neighbour getName] \
    [um [distance $free_neighbour [find_instance $spare(started)]]]]

# stall = started and in_valid and not in_ready, formed beside the in_ready flop
set not_valid [new_net metal_in_valid_n]
set valid_not_ready [new_net metal_valid_not_ready]
rewire $spare(stall_inverter) A $in_valid
rewire $spare(stall_inverter) Y $not_valid
rewire $spare(stall_nor) A $not_valid
rewire $spare(stall_nor) B $in_ready
rewire $spare(stall_nor) Y $valid_not_ready

# started marker: set one cycle after the core reset, on a free-running leaf
set started [new_net metal_started]
rewire $spare(started) D [pin_net $spare(regfile_tie) HI]
rewire $spare(started) CLK $free_clock
rewire $spare(started) RESET_B $core_reset
rewire $spare(started) Q $started

set stall_n [new_net metal_stall_n]
rewire $spare(stall_nand) A $valid_not_ready
rewire $spare(stall_nand) B $started
rewire $spare(stall_nand) Y $stall_n

# clear of bit 7 by a write of 1 to it
set clear_n [new_net metal_clear7_n]
rewire $spare(clear_nand) A $status_write
rewire $spare(clear_nand) B $wdata7
rewire $spare(clear_nand) Y $clear_n

# bit 7 = (bit 7 and not clear) or stall, on the status register's gated clock
set bit7 [new_net metal_status7]
set kept_n [new_net metal_status7_kept_n]
set bit7_next [new_net metal_status7_next]
rewire $spare(keep_nand) A $bit7
rewire $spare(keep_nand) B $clear_n
rewire $spare(keep_nand) Y $kept_n
rewire $spare(next_oai) A1 $kept_n
rewire $spare(next_oai) B1 $stall_n
rewire $spare(next_oai) Y $bit7_next
rewire $spare(bit7) D $bit7_next
rewire $spare(bit7) CLK $status_clock
rewire $spare(bit7) RESET_B $core_reset
rewire $spare(bit7) Q $bit7

# The status gate also opens for the stall and for the clear of bit 7.
set event7 [new_net metal_event7]
set enable [new_net metal_status_enable]
rewire $spare(event_nand) A $stall_n
rewire $spare(event_nand) B $clear_n
rewire $spare(event_nand) Y $event7
rewire $spare(enable_mux) A0 $status_enable
rewire $spare(enable_mux) A1 [pin_net $spare(regfile_tie) HI]
rewire $spare(enable_mux) S $event7
rewire $spare(enable_mux) X $enable
foreach gate $status_gates { rewire $gate GATE $enable }

# read bit 7 at the status address
set read7 [new_net metal_read_value7]
rewire $spare(read_mux) A0 $read_value7
rewire $spare(read_mux) A1 $bit7
rewire $spare(read_mux) S $status_address
rewire $spare(read_mux) X $read7
rewire u_regfile.core_rdata\[7\]\$_DFF_PP0_ D $read7

# wire lengths of the new connections, as the crow flies
foreach net [list $not_valid $valid_not_ready $started $stall_n $clear_n $bit7 $event7 $enable $read7] {
    set box [$net getTermBBox]
    puts [format "metal: %-24s %d pins, span %.1f um" [$net getName] [llength [$net getITerms]] \
        [um [expr {[$box dx] + [$box dy]}]]]
}

# Take the wires off every changed net and route those nets again on met1 to met4. The power grid and the
# other nets' wires stay where the router leaves them.
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "metal: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt -allow_congestion
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -droute_end_iter $route_iterations -verbose 1
set problems {}
if {[file exists $out/route_drc.rpt] && [file size $out/route_drc.rpt] > 0} {
    lappend problems "router violations, see route_drc.rpt"
}
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas > 0} { lappend problems "$antennas antenna violations, see antenna.rpt" }
foreach inst $locked { $inst setPlacementStatus PLACED }

# No cell may be added, removed, resized or moved.
set cells_after [cell_table]
set changed 0
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $cell} { incr changed }
}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} { incr changed }
}
if {$changed} { lappend problems "$changed cells added, removed, resized or moved" }
puts "metal: $changed cells added, removed, resized or moved; [dict size $rerouted] nets rerouted"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
set channel [open $out/rerouted.txt w]
foreach name [lsort [dict keys $rerouted]] { puts $channel $name }
close $channel
puts "metal: wrote final.odb, final.def, final.v and rerouted.txt in $out"

if {[llength $problems]} {
    foreach problem $problems { puts "metal: FAIL $problem" }
    exit 1
}
