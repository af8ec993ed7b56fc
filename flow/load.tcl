# Views and common steps

source $::env(FLOW_DIR)/settings/design.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
# libraries: the slow corner, or every corner that the stage names in corners
if {![info exists corners]} { set corners slow }
if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [set ${corner}_lib]
        read_liberty -corner $corner $sram_lib
    }
} else {
    read_liberty [set [lindex $corners 0]_lib]
    read_liberty $sram_lib
}

# Read the constraints of a mode, the functional ones by default. A warning while they are read (an object that matches nothing) stops
# the stage, since sign-off treats it as an error.
proc read_constraints {{mode func}} {
    puts "flow: reading constraints/$mode.sdc at $::CORE_PERIOD ns"
    utl::teeStringBegin
    read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc
    set text [utl::teeStringEnd]
    # A second read after the clock tree replaces the reset ports' delays of the first, with a warning
    # (STA-9738) that a single read never gives.
    set found [regexp -all -line -nocase {^\[?warning(?! STA-9738)} $text]
    if {$found > 0} { error "flow: $found warnings while reading the constraints" }
}

# Fail on endpoints that no constraint reaches.
proc check_constrained {} {
    set text [with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }]
    if {[regexp {[Uu]nconstrained endpoints} $text]} {
        puts $text
        error "flow: unconstrained endpoints"
    }
    puts "flow: every endpoint is constrained"
}

# Close the strips between the macros and the core edge, and the channel's edge rows, to placement, and
# open them again. Logic placed
# there pulled its nets around the macros along the die edge. The taps and the fixed tie cells of those
# rows would fail the placement check under a hard blockage, so every stage opens the strips before it
# checks and saves.
proc close_strips {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set strip [expr {round(($::edge_strip + $::macro_halo) * $dbu)}]
    set channel_low [expr {[$core yMin] + round(($::edge_strip + $::macro_height) * $dbu)}]
    set channel_high [expr {$channel_low + round($::channel_height * $dbu)}]
    foreach box [list \
            [list [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $strip}]] \
            [list [$core xMin] [expr {[$core yMax] - $strip}] [$core xMax] [$core yMax]] \
            [list [$core xMin] [$core yMin] [expr {[$core xMin] + $strip}] $channel_low] \
            [list [$core xMin] $channel_high [expr {[$core xMin] + $strip}] [$core yMax]] \
            [list [expr {[$core xMax] - $strip}] [$core yMin] [$core xMax] $channel_low] \
            [list [expr {[$core xMax] - $strip}] $channel_high [$core xMax] [$core yMax]]] {
        odb::dbBlockage_create $block {*}$box
    }

    # Keep the two rows in front of the macros' channel edges free. The router's gcells there lie partly
    # over the macros, and the read-data registers under the macro pins left them one track short.
    set band [expr {round(($::macro_halo + $::channel_edge_band) * $dbu)}]
    odb::dbBlockage_create $block [$core xMin] $channel_low [$core xMax] [expr {$channel_low + $band}]
    odb::dbBlockage_create $block [$core xMin] [expr {$channel_high - $band}] [$core xMax] $channel_high
    puts "flow: strips at the core edge and the channel's edge rows closed to placement"
}

proc open_strips {} {
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {![$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
    }
}

proc set_layout_rc {} {
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
        -clock $::MIN_CLOCK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

proc save_stage {name} {
    write_db $::env(BUILD_DIR)/$name.odb
    write_def $::env(BUILD_DIR)/$name.def
    puts "flow: wrote $name.odb and $name.def"
}
