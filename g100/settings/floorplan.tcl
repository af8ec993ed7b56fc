# Floorplan settings of the 100 MHz grade

# The grade fits base 1.2's slot, so it keeps the base's die, macros and grid (the settings above) and takes
# its signal pins from the base's floorplan, which place_pins would otherwise lay out for the grade's own
# netlist.
set pin_reference $::env(PIN_REFERENCE)
