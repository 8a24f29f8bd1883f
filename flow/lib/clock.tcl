# MACRO CLOCK PINS
# The tree builder clocks macros on a tree of their own, well apart from the
# registers that feed them. Their clock pins are taken off the clock nets
# before the tree is built and joined to the register tree afterwards.
proc detach_macro_clocks {} {
    set detached {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {![[$instance getMaster] isBlock]} continue
        foreach iterm [$instance getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin_name [[$iterm getMTerm] getName]
            set pin [get_pins -of_objects [get_cells [$instance getName]] -filter "name == $pin_name"]
            if {![get_property $pin is_clock]} continue
            set ports [clock_ports $net]
            if {[llength $ports] != 1} {
                error "macro clocks: [$instance getName]/$pin_name reaches ports {$ports}"
            }
            lappend detached [list [$instance getName] $pin_name [lindex $ports 0]]
            $iterm disconnect
        }
    }
    array unset ::scan_clock_cache
    puts "macro clocks: [llength $detached] pins taken off the clock nets"
    return $detached
}

# Each macro clock pin gets a buffer of its own beside it, driven from the
# net one level above the leaf of the nearest register clocked from the same
# port. The pin then sees about the register tree's latency, and no leaf
# carries the long wire to a macro edge.
proc attach_macro_clocks {detached buffer_master offset} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    array unset ::scan_clock_cache
    set leaves {}
    foreach instance [$block getInsts] {
        if {![string match $::scan_flop_pattern [[$instance getMaster] getName]]} continue
        set net [[$instance findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        lassign [$instance getLocation] x y
        foreach port [clock_ports $net] {
            dict lappend leaves $port [list $x $y $net]
        }
    }
    set buffers {}
    foreach entry $detached {
        lassign $entry name pin port
        set macro [$block findInst $name]
        set iterm [$macro findITerm $pin]
        lassign [iterm_centre $iterm] pin_x pin_y
        set best ""
        foreach leaf [dict get $leaves $port] {
            lassign $leaf x y net
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        }
        set leaf_net [lindex $best 1]
        set parent_net [leaf_parent $leaf_net]
        $iterm connect $parent_net

        set location [macro_clock_location $macro $pin_x $pin_y [expr {round($offset * $dbu)}]]
        set location [lmap value $location {expr {$value / double($dbu)}}]
        set sta_pin [get_pins -of_objects [get_cells [$macro getName]] -filter "name == $pin"]
        set buffer [insert_buffer -buffer_cell $buffer_master -load_pins $sta_pin -location $location \
            -buffer_name macro_clkbuf -net_name macro_clknet]
        lappend buffers $buffer
        puts [format "macro clock %s/%s from %s (above %s) at %.2f %.2f" \
            [get_name [get_cells [$macro getName]]] $pin [$parent_net getName] [$leaf_net getName] {*}$location]
    }
    set_dont_touch $buffers
    array unset ::scan_clock_cache
}

# Above or below the macro, whichever edge is nearer the pin, where the rows
# run the full width of the core and their rails meet a strap every few
# microns. The rows in a channel beside a macro end far from the nearest
# strap, and a large clock buffer there drops its rail by several millivolts.
# Where the core leaves no room on that edge, the buffer goes beside the pin.
proc macro_clock_location {macro pin_x pin_y offset} {
    set box [$macro getBBox]
    set core [[ord::get_db_block] getCoreArea]
    if {[$box yMax] - $pin_y < $pin_y - [$box yMin]} {
        if {[$core yMax] - [$box yMax] > 2 * $offset} {
            return [list $pin_x [expr {[$box yMax] + $offset}]]
        }
    } elseif {[$box yMin] - [$core yMin] > 2 * $offset} {
        return [list $pin_x [expr {[$box yMin] - $offset}]]
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$pin_x < $centre_x} {
        return [list [expr {[$box xMin] - $offset}] $pin_y]
    }
    return [list [expr {[$box xMax] + $offset}] $pin_y]
}

# The net that feeds the driver of a leaf net; a net straight from the port
# is its own parent.
proc leaf_parent {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return $net
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK REPORTS
# Insertion is the earliest early and latest late arrival at a register clock
# pin, derates included. Skew is the timer's between registers that share a
# path, with derates and CRPR and without the clock uncertainty.
proc report_clock_tree {name} {
    set report $::build_dir/reports/$name
    file mkdir $report
    set lines [list [format "%-10s %-12s %10s %10s %10s" clock scene "min (ps)" "max (ps)" "skew (ps)"]]
    set channel [open $report/clock_paths.txt w]
    foreach mode [get_modes] {
        set_mode [get_name $mode]
        foreach scene [get_scenes -modes $mode] {
        foreach clock [all_clocks] {
            with_output_to_variable latency { report_clock_latency -clocks $clock -scenes $scene -digits 1 }
            with_output_to_variable skew { report_clock_skew -clocks $clock -scenes $scene -digits 1 }
            puts $channel $latency
            puts $channel $skew
            set earliest -
            set latest -
            regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $latency -> earliest latest
            set uncertainty 0
            set timer_skew -
            regexp {(-?[0-9.]+) clock uncertainty} $skew -> uncertainty
            if {[regexp {(-?[0-9.]+) setup skew} $skew -> timer_skew]} {
                set timer_skew [format %.1f [expr {$timer_skew - $uncertainty}]]
            }
            lappend lines [format "%-10s %-12s %10s %10s %10s" [get_name $clock] [get_name $scene] $earliest $latest $timer_skew]
        }
        }
    }
    close $channel
    set channel [open $report/clocks.txt w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}
