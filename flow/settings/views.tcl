# View settings

# extraction rules by corner: the largest wire capacitance with the slow cells, the least with the fast
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules [dict create \
    slow $rules_dir/rules.openrcx.sky130A.max.calibre \
    typical $rules_dir/rules.openrcx.sky130A.nom.calibre \
    fast $rules_dir/rules.openrcx.sky130A.min.calibre]

# the kit's typical resistance of each contact and via in ohms a cut (its resistor and capacitor corner
# models)
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# A grade's own values of this stage replace those above.
if {[info exists ::env(GRADE_SETTINGS)] && [file exists $::env(GRADE_SETTINGS)/[file tail [info script]]]} {
    source $::env(GRADE_SETTINGS)/[file tail [info script]]
}
