# SCAN FLOP SWAP
# OpenROAD cannot swap masters whose pins differ, so each flop is rebuilt on
# its scan master under its own name and its nets are joined again. Flops
# with an asynchronous reset have no scan twin and stay out of the chains.
proc swap_scan_flops {flop_map enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $enable_port]
        [$block findBTerm $enable_port] connect $enable_net
    }

    set swapped 0
    foreach instance [$block getInsts] {
        set master_name [[$instance getMaster] getName]
        if {![dict exists $flop_map $master_name]} continue
        set scan_master [$db findMaster [dict get $flop_map $master_name]]
        set name [$instance getName]
        set connections {}
        foreach iterm [$instance getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $instance
        set flop [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan masters"
}

# CLOCK DOMAINS
# The ports that reach a clock pin backwards through buffers, inverters,
# muxes and clock gates. A clock gate is followed on its clock input only.
proc clock_ports {net} {
    upvar #0 ::scan_clock_cache cache
    if {[info exists cache($net)]} {
        return $cache($net)
    }
    set cache($net) {}
    set ports {}
    foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set inputs {}
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs $input
            }
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set inputs [list [$driver findITerm CLK]]
        } elseif {[$driver findITerm CLK] ne "NULL"} {
            set inputs {}
        }
        foreach input $inputs {
            lappend ports {*}[clock_ports [$input getNet]]
        }
    }
    set cache($net) [lsort -unique $ports]
    return $cache($net)
}

# CHAIN ORDER
# Flops are taken in horizontal bands, west to east and back, so that each
# scan wire is short.
proc order_by_location {flops band_height} {
    set rows {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend rows [list [expr {int($y / $band_height)}] $x $flop]
    }
    set ordered {}
    foreach band [lsort -unique -integer [lmap row $rows {lindex $row 0}]] {
        set members [lsearch -all -inline -index 0 -integer $rows $band]
        set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
        foreach row [lsort -integer $direction -index 1 $members] {
            lappend ordered [lindex $row 2]
        }
    }
    return $ordered
}

# STITCHING
# Each chain runs from its scan_in port through every scan flop of its clock
# to its scan_out port, whose constant driver from synthesis is dropped.
proc stitch_scan_chains {chains no_end_pattern band_height} {
    set block [ord::get_db_block]
    array unset ::scan_clock_cache

    set domains {}
    foreach instance [$block getInsts] {
        if {![string match $::scan_flop_pattern [[$instance getMaster] getName]]} continue
        set ports [clock_ports [[$instance findITerm CLK] getNet]]
        set domain ""
        foreach chain $chains {
            if {[lindex $chain 0] in $ports} {
                set domain [lindex $chain 0]
                break
            }
        }
        if {$domain eq ""} {
            error "scan: [$instance getName] is clocked from none of the chain clocks ($ports)"
        }
        dict lappend domains $domain $instance
    }

    foreach chain $chains {
        lassign $chain clock in_port out_port
        set flops [order_by_location [dict get $domains $clock] $band_height]

        # The last flop that is no synchronizer's first stage closes the chain
        set last [llength $flops]
        while {[incr last -1] >= 0} {
            if {![string match $no_end_pattern [[lindex $flops $last] getName]]} break
        }
        if {$last < 0} {
            error "scan: chain $out_port holds only synchronizer first stages"
        }
        set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]

        set in [$block findBTerm $in_port]
        if {[$in getNet] eq "NULL"} {
            $in connect [odb::dbNet_create $block $in_port]
        }
        set net [$in getNet]
        foreach flop $flops {
            [$flop findITerm SI] connect $net
            set output [$flop findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block [$flop getName]_scan]
            }
            set net [$output getNet]
        }

        set out [$block findBTerm $out_port]
        set old_net [$out getNet]
        $out disconnect
        if {$old_net ne "NULL"} {
            release_constant_net $old_net
        }
        $out connect $net
        puts "scan: $out_port chain of [llength $flops] $clock flops, last [[lindex $flops end] getName]"
    }
}

# A tie cell left with no load is removed with its net.
proc release_constant_net {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach driver $drivers {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
    }
}
