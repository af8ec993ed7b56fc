# Views and common steps

source $::env(FLOW_DIR)/settings/design.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib

# Read the functional constraints. A warning while they are read (an object that matches nothing) stops
# the stage, since sign-off treats it as an error.
proc read_constraints {} {
    puts "flow: reading constraints/func.sdc at $::CORE_PERIOD ns"
    utl::teeStringBegin
    read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
    set text [utl::teeStringEnd]
    set found [regexp -all -line -nocase {^\[?warning} $text]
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
