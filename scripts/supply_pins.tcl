# Supply pins at the met5 stripe ends

# The top joins the block's grid at the west and east die edges, where each met5 stripe ends, because met5 is the
# kit's top metal and nothing can cross it from above. Each stripe end becomes a pin shape of the stripe's width
# and supply_pin_length long, and the stripes carry no other pin shape.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set length [expr {round($supply_pin_length * $dbu)}]
set layer [[ord::get_db_tech] findLayer met5]

foreach name {vccd1 vssd1} {
    set net [$block findNet $name]
    $net setSpecial
    foreach bterm [$net getBTerms] {
        odb::dbBTerm_destroy $bterm
    }

    # create the terminal
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial

    # add a pin shape at each stripe end on the die edge
    set ends 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
            foreach {edge x_low x_high} [list west [$die xMin] [expr {[$die xMin] + $length}] \
                    east [expr {[$die xMax] - $length}] [$die xMax]] {
                if {($edge eq "west" && [$wire xMin] != [$die xMin]) || ($edge eq "east" && [$wire xMax] != [$die xMax])} {
                    continue
                }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $layer $x_low [$wire yMin] $x_high [$wire yMax]
                $bpin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    if {$ends == 0} { error "flow: no met5 stripe of $name reaches the die edge" }
    puts "flow: $name has $ends pin shapes at the met5 stripe ends"
}
