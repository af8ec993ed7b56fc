# Cells by unit

# Count the cell instances of a flat netlist by the unit that their name begins with.
set units {u_writer u_store u_estimator u_solver u_output u_regport u_regfile}
set netlist [lindex $argv 0]
set counts [dict create]
foreach unit [concat $units top] { dict set counts $unit 0 }
set macros 0
set channel [open $netlist]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(sky130_\w+)\s+\\?(\S+)\s*\(} $line -> cell name]} continue
    if {[string match sky130_sram_* $cell]} { incr macros }
    set unit top
    foreach candidate $units {
        if {[string match "$candidate.*" $name] || [string match "$candidate/*" $name]} { set unit $candidate; break }
    }
    dict incr counts $unit
}
close $channel
set total 0
puts [format "%-14s %8s" unit cells]
dict for {unit count} $counts {
    puts [format "%-14s %8d" $unit $count]
    incr total $count
}
puts [format "%-14s %8d" total $total]
puts [format "%-14s %8d" "of them SRAMs" $macros]
