# Clock insertion delay by pin group

# Groups: the flops of each unit by name prefix, the other flops (top), the SRAM clock pins and the
# registers on port paths. The insertion delay is the arrival of the rising clock edge at the pin, over the
# corners loaded.
proc insertion_groups {} {
    set block [ord::get_db_block]
    set units {u_writer u_store u_estimator u_solver u_output u_regport u_regfile}
    set groups [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[string match clk* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                    dict lappend groups sram "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
            continue
        }
        if {![regexp {__s?df[a-z]+_\d} [$master getName]] || [string match spare_* [$inst getName]]} continue
        set group top
        foreach unit $units {
            if {[string match "$unit.*" [$inst getName]]} { set group $unit; break }
        }
        dict lappend groups $group "[$inst getName]/CLK"
    }

    # registers that a data, register or reset port reaches, or that reach an output
    set inputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "input" || $name in {core_clk reg_clk scan_en test_mode}} continue
        lappend inputs $port
    }
    # Some timers name the cone walks get_fanout and get_fanin.
    if {[info commands all_fanout] ne ""} {
        set reached [concat [all_fanout -from $inputs -endpoints_only -flat] [all_fanin -to [all_outputs] -startpoints_only -flat]]
    } else {
        set reached [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]]
    }
    set port_registers {}
    foreach pin [get_pins -quiet $reached] {
        set instance [$pin instance]
        if {[regexp {__s?df[a-z]+_\d} [get_property $instance ref_name]]} {
            lappend port_registers "[get_full_name $instance]/CLK"
        }
    }
    dict set groups ports [lsort -unique $port_registers]
    return $groups
}

# Write the table of one session's corners to a file; return the latest arrival. The constraints' derates
# are taken off first, because they are margins of the analysis and not delay of the tree; read the
# constraints again before timing anything else.
proc report_insertion {file label limit} {
    unset_timing_derate
    set channel [open $file a]
    puts $channel [format "%-8s %-12s %6s %8s %8s %8s %8s" corner group pins min_ns max_ns mean_ns skew_ns]
    set latest 0.0
    dict for {group pins} [insertion_groups] {
        set low 1e9
        set high -1e9
        set sum 0.0
        set count 0
        foreach name $pins {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL" || $pin eq ""} { error "insertion: no pin $name" }
            # an SRAM port without a clock (tied off) is not a clock pin
            if {[llength [get_property $pin clocks]] == 0} continue
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {$late > $high} { set high $late }
            if {$early < $low} { set low $early }
            set sum [expr {$sum + $late}]
            incr count
        }
        if {$count == 0} { error "insertion: group $group is empty" }
        puts $channel [format "%-8s %-12s %6d %8.3f %8.3f %8.3f %8.3f" $label $group $count $low $high \
            [expr {$sum / $count}] [expr {$high - $low}]]
        if {$high > $latest} { set latest $high }
    }
    set verdict [expr {$latest <= $limit ? "within" : "OVER"}]
    puts $channel [format "%-8s latest arrival %.3f ns, %s the %.2f ns limit" $label $latest $verdict $limit]
    close $channel
    puts [format "insertion: %s latest %.3f ns, %s the %.2f ns limit" $label $latest $verdict $limit]
    return $latest
}

# Mean late arrival of a clock at its flops' clock pins, derates included.
proc mean_insertion {clock} {
    set sum 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {__s?df[a-z]+_\d} [[$inst getMaster] getName]]} continue
        set pin [sta::find_pin "[$inst getName]/CLK"]
        if {$clock ni [lmap item [get_property $pin clocks] { get_name $item }]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$count ? $sum / $count : 0.0}
}
