# CLOCK WINDOWS
# The earliest early and latest late rising arrival of a clock in one scene.
# With internal latency a hardened block's pin counts with its own tree's
# delay, as its timing model gives it.
proc clock_window {clock scene {internal 0}} {
    set options [expr {$internal ? {-include_internal_latency} : {}}]
    with_output_to_variable text {
        report_clock_latency -clocks $clock -scenes $scene -digits 1 {*}$options
    }
    if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $text -> earliest latest]} {
        error "clock window: no latency for $clock in $scene"
    }
    return [list $earliest $latest]
}

# The late rising arrival at a pin in one scene.
proc pin_arrival {pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 1 $pin
    }
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "pin arrival: no rising arrival at [get_full_name $pin] in $scene"
    }
    return $late
}

# Buffers are added one at a time, beside the anchor cell, in front of the
# given load pins or else after the net's driver, until the measured time
# comes within half a stage of the target. The measure is a command that
# returns the time.
proc delay_chain {net load_pins anchor target measure buffer_master name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [lmap value [$anchor getLocation] {expr {$value / double($dbu)}}]
    set start [{*}$measure]
    set time $start
    set step 0.0
    set buffers {}
    while {$target - $time > $step / 2.0 && [llength $buffers] < 40} {
        if {[llength $load_pins]} {
            set buffer [insert_buffer -load_pins $load_pins -buffer_cell $buffer_master -location $location \
                -buffer_name $name -net_name $name]
        } else {
            set buffer [insert_buffer -net $net -buffer_cell $buffer_master -location $location \
                -buffer_name $name -net_name $name]
        }
        lappend buffers $buffer
        estimate_parasitics -placement
        set before $time
        set time [{*}$measure]
        set step [expr {max($step, $time - $before)}]
    }
    if {[llength $buffers]} {
        set_dont_touch $buffers
    }
    puts [format "clock balance: %s from %.1f to %.1f ps against %.1f ps, %d buffers" \
        $name $start $time $target [llength $buffers]]
}

# The middle of a clock's window in one scene.
proc window_middle {clock scene {internal 0}} {
    lassign [clock_window $clock $scene $internal] low high
    return [expr {($low + $high) / 2.0}]
}

# CLOCK MUXES
proc clock_mux {port} {
    set iterm [lindex [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] 0]
    return [$iterm getInst]
}

# A tree buffer left with no load goes with its net.
proc release_clock_leaf {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
}

proc mux_output {mux} {
    foreach iterm [$mux getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins [$mux getName]/[[$iterm getMTerm] getName]]
        }
    }
}

# REPORTS
# Both windows of every clock, with and without the delay inside the
# hardened blocks, for each scene.
proc report_clock_levels {name} {
    set report $::build_dir/reports/$name
    file mkdir $report
    set lines [list [format "%-10s %-12s %10s %10s %10s %10s" clock scene "pin min" "pin max" "all min" "all max"]]
    foreach mode [get_modes] {
        set_mode [get_name $mode]
        foreach scene [get_scenes -modes $mode] {
            foreach clock [all_clocks] {
                set row [list [get_name $clock] [get_name $scene]]
                foreach internal {0 1} {
                    if {[catch {clock_window $clock $scene $internal} window]} {
                        set window {- -}
                    }
                    lappend row {*}$window
                }
                lappend lines [format "%-10s %-12s %10s %10s %10s %10s" {*}$row]
            }
        }
    }
    set channel [open $report/clock_levels.txt w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}
