# Each check prints its findings and stops the stage with an error, so make
# sees a non-zero exit.

proc fail_check {name findings} {
    if {[llength $findings]} {
        puts [join [lrange $findings 0 49] "\n"]
        error "check $name: [llength $findings] findings"
    }
    puts "check $name: clean"
}

# TIMING CONSTRAINTS
proc check_constraint_coverage {} {
    with_output_to_variable text { check_setup -verbose }
    set findings [lsearch -all -inline -not [split [string trim $text] "\n"] {}]
    fail_check constraint_coverage $findings
}

# STATIC NETS
# A port that case analysis holds in every mode (scan_mode) gets no slew from
# the layout tool's timer, while sign-off reads the slew of its wires as they
# are. Each mode's case on those ports is lifted while the violators are
# listed and, with repair set, while the electrical repair runs; the modes
# are read again afterwards. Returns the violators found before any repair.
proc static_net_violators {ports {repair 0}} {
    set found {}
    foreach mode [get_modes] {
        set_mode [get_name $mode]
        unset_case_analysis $ports
        with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
        foreach line [split $text "\n"] {
            if {[string match *VIOLATED* $line]} {
                lappend found "[get_name $mode]: [string trim $line]"
            }
        }
    }
    if {$repair && [llength $found]} {
        repair_design
    }
    read_modes $::timing_modes $::timing_corners
    return $found
}

proc check_static_nets {ports} {
    fail_check static_nets [static_net_violators $ports]
}

# MACROS
# A macro must be placed and fixed, lie inside the core on the manufacturing
# grid, overlap no other macro, and have each pin on a track of its layer.
proc check_macro_placement {} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set grid [expr {round($::manufacturing_grid * [$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set findings {}
    set boxes {}
    foreach instance [$block getInsts] {
        if {![[$instance getMaster] isBlock]} continue
        set name [$instance getName]
        if {[$instance getPlacementStatus] ne "FIRM" && [$instance getPlacementStatus] ne "LOCKED"} {
            lappend findings "$name: placement status [$instance getPlacementStatus], not fixed"
        }
        set box [$instance getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 % $grid || $y0 % $grid} {
            lappend findings "$name: corner $x0 $y0 off the manufacturing grid"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend findings "$name: outside the core"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend findings "$name: overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
        foreach iterm [$instance getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            foreach geometry [[$iterm getMTerm] getMPins] {
                foreach shape [$geometry getGeometry] {
                    set layer [$shape getTechLayer]
                    set tracks [$block findTrackGrid $layer]
                    if {$tracks eq "NULL"} continue
                    set pin_box [$shape getBox]
                    [$instance getTransform] apply $pin_box
                    if {[$layer getDirection] eq "HORIZONTAL"} {
                        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
                        set positions [$tracks getGridY]
                    } else {
                        set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                        set positions [$tracks getGridX]
                    }
                    if {[lsearch -exact -integer -sorted $positions $centre] < 0} {
                        lappend findings "$name/[[$iterm getMTerm] getName]: off the [$layer getName] tracks"
                    }
                }
            }
        }
    }
    fail_check macro_placement $findings
}

# SUPPLIES
# Every power and ground pin of every instance, macros and taps included, must
# sit on a special net of its own kind.
proc check_supply_pins {} {
    set findings {}
    foreach instance [[ord::get_db_block] getInsts] {
        foreach iterm [$instance getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ne "POWER" && $kind ne "GROUND"} continue
            set net [$iterm getNet]
            set pin "[$instance getName]/[[$iterm getMTerm] getName]"
            if {$net eq "NULL"} {
                lappend findings "$pin: unconnected"
            } elseif {[$net getSigType] ne $kind || ![$net isSpecial]} {
                lappend findings "$pin: on [$net getName], a [$net getSigType] net"
            }
        }
    }
    fail_check supply_pins $findings
}

# SCAN ENABLE
# Every scan flop's SE pin must hang on the enable port's buffer tree.
proc check_enable_tree {port} {
    set block [ord::get_db_block]
    set queue [list [list [[$block findBTerm $port] getNet] 0]]
    set reached {}
    set buffers 0
    set widest 0
    set depth 0
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level
        set depth [expr {max($depth, $level)}]
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr loads
            set instance [$iterm getInst]
            set outputs [lsearch -all -inline -not [lmap pin [$instance getITerms] {
                expr {[$pin isOutputSignal] ? $pin : ""}}] {}]
            if {[string match $::scan_flop_pattern [[$instance getMaster] getName]]} {
                dict set reached [$instance getName] 1
            } elseif {[llength $outputs] == 1 && [llength [$instance getITerms]] <= 4} {
                incr buffers
                lappend queue [list [[lindex $outputs 0] getNet] [expr {$level + 1}]]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set findings {}
    foreach instance [$block getInsts] {
        if {![string match $::scan_flop_pattern [[$instance getMaster] getName]]} continue
        if {![dict exists $reached [$instance getName]]} {
            lappend findings "[$instance getName]/SE: not driven from $port"
        }
    }
    puts "enable tree $port: [dict size $reached] scan flops, $buffers buffers, $depth levels, largest fanout $widest"
    fail_check enable_tree $findings
}

# ROUTER MARKERS
# The router's own report of what it left; a missing report fails too.
proc check_router_markers {report} {
    if {![file exists $report]} {
        error "check router_markers: no report at $report"
    }
    set channel [open $report]
    set findings [lsearch -all -inline [split [read $channel] "\n"] {*violation*}]
    close $channel
    fail_check router_markers $findings
}
