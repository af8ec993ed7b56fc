# Macro legality

# Fail on a macro that overlaps another, lies off the manufacturing grid or reaches outside the core.
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [[ord::get_db_block] getCoreArea]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set faults 0
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        puts "macro check: [$inst getName] is off the $grid dbu grid"; incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro check: [$inst getName] reaches outside the core"; incr faults
    }
    foreach other $macros {
        if {[string compare [$other getName] [$inst getName]] <= 0} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            puts "macro check: [$inst getName] overlaps [$other getName]"; incr faults
        }
    }
}
if {$faults} { error "macro check: $faults faults" }
puts "macro check: [llength $macros] macros inside the core, on grid, without overlap"
