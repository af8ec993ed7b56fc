# Signal pins from a reference floorplan

# Each signal pin takes the layer and rectangle that the reference DEF gives it, so that the block keeps the
# reference's footprint pin for pin. A pin that either side lacks, or a shape this script cannot read, stops
# the stage.
set reference [open $pin_reference]
set text [read $reference]
close $reference
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
    error "flow: no PINS section in $pin_reference"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set copied 0
set reference_names {}
foreach entry [split $pins_text ";"] {
    set entry [string trim $entry]
    if {$entry eq ""} continue
    if {![regexp {^- (\S+) \+ NET (\S+)} $entry -> name net]} { error "flow: unread pin entry in $pin_reference: $entry" }
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer_name x1 y1 x2 y2]} {
        error "flow: pin $name of $pin_reference has no rectangle"
    }
    if {[regexp -all {\+ LAYER } $entry] != 1 || [regexp -all {\+ PORT} $entry] > 1} {
        error "flow: pin $name of $pin_reference has more than one shape"
    }
    if {![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> status x y orient] || $orient ne "N"} {
        error "flow: pin $name of $pin_reference is not placed in orientation N"
    }
    set name [string map {\\ ""} $name]
    lappend reference_names $name

    # replace the pin's shapes with the reference's
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "flow: the design has no pin $name of $pin_reference" }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "flow: unknown layer $layer_name on pin $name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr copied
}

# every signal pin of the design must have come from the reference
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $reference_names [$bterm getName]] < 0} {
        error "flow: pin [$bterm getName] has no place in $pin_reference"
    }
}
puts "flow: $copied signal pins placed as in [file tail [file dirname $pin_reference]]/[file tail $pin_reference]"
