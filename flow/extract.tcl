# Parasitics of one corner

# The layout tool's own extraction read 3 to 7% less capacitance than sign-off's on the clock trunks, and
# 0.92 to 1.31 times its capacitance net by net, so the routed layout is extracted here with the same
# engine and rules as sign-off's, from the DEF.
set corners slow
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings/views.tcl
read_def $::env(BUILD_DIR)/final.def
set corner $::env(EXTRACT_CORNER)

# kit's typical resistance of each cut, which the technology LEF leaves out
foreach {cut ohms} $cut_resistance { [[ord::get_db_tech] findLayer $cut] setResistance $ohms }

extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
write_spef $::env(BUILD_DIR)/final_$corner.spef
puts "extract: wrote final_$corner.spef"
