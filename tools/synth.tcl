# Synthesis of madrid_sbf
set top $::env(DESIGN)
set out $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# libraries, macros last
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)

# Registers keep their names and places so that the checks pair them with the RTL, and flops hold the true
# value, never the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# cells the layout cannot use or cannot swap for a scan flop
foreach pattern $::env(DONT_USE) { set_dont_use $pattern }
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Keep the units as modules for the count by unit; the netlist is written flat with their paths in the
# names.
set_keep_hierarchy -all -across -min_size 0
set_flatten_separator .

# defines of a grade's design file
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach name $::env(RTL_DEFINES) { lappend defines -define $name }
}
read_rtl -top $top {*}$defines {*}$::env(RTL_FILES)
link_design $top

# The constraints source the signoff helper and, for a grade, the shared interface constraints.
read_sdc -read_dir /opt/signoff -read_dir $::env(PROJECT_DIR)/constraints $::env(FUNC_SDC)

# a grade's own options of the build, such as its effort or goal
set options {}
if {[info exists ::env(SYNTH_OPTIONS)]} { set options $::env(SYNTH_OPTIONS) }
synthesize -stages $out/stages {*}$options

# cells by unit
report_cell_usage > $out/cell_usage.txt

write_netlist -flat -paths $out/synth.v
