# SETTINGS
# The flow's own settings give the kit, the Liberty groups of each corner and
# the macros of each level, so these checks time the cells the flow placed.
set project_root $::env(PROJECT_ROOT)
source $project_root/flow/lib/settings.tcl
source $project_root/flow/lib/procs.tcl

set analysis_corner $::env(CORNER)
set level $::env(LEVEL)

if {![info exists ::env(WFE_SDC)]} {
    set ::env(WFE_SDC) $project_root/constraints/wfe/func.sdc
}

# The partition's setup is read first in every session, so a flat run knows
# its macros. The top's setup adds the partition's abstract views, which a
# flat run drops again because the partition's netlist stands in for them.
proc load_level_settings {level} {
    uplevel #0 {source $project_root/flow/wfe_chan/setup.tcl}
    if {$level eq "wfe_chan"} {
        return
    }
    uplevel #0 {source $project_root/flow/wfe/setup.tcl}
    if {$level eq "flat"} {
        set ::macro_lefs [lsearch -all -inline -not $::macro_lefs $::partition_views/*]
        foreach key [dict keys $::macro_libs] {
            dict set ::macro_libs $key [lsearch -all -inline -not [dict get $::macro_libs $key] $::partition_views/*]
        }
    }
}

proc require_file {kind path} {
    if {$path eq "" || ![file readable $path]} {
        error "no $kind at '$path'"
    }
}

# LAYOUT AND PARASITICS
# A layout with a SPEF beside it is timed with the extracted wires, any other
# with the placement estimate. The kind is printed for the wrapper.
proc read_layout {def spef} {
    require_file layout $def
    read_def $def
    puts "input layout $def"
    if {$spef ne ""} {
        require_file parasitics $spef
        read_spef $spef
        puts "parasitics extracted $spef"
    } else {
        source $::platform_dir/setRC.tcl
        estimate_parasitics -placement
        puts "parasitics estimated from placement"
    }
}

# CLOCK TREE
# A clock counts as built when every register clock pin sees a buffer or an
# inverter between it and the clock's port. Before the tree exists the port,
# or the top's scan mux, drives every register on one net. A clock with no
# register at this level, such as a channel clock at the top, has no tree to
# judge here.
# Cells on the way up from a pin to its clock source, cached by net, because
# before the tree exists one net carries every register.
proc clock_path_cells {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return {}
    }
    set key [get_full_name $net]
    if {[info exists ::clock_net_cells($key)]} {
        return $::clock_net_cells($key)
    }
    set cells {}
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers]} {
        set instance [get_cells -of_objects [lindex $drivers 0]]
        set cells [list $instance]
        foreach input [get_pins -of_objects $instance -filter "direction == input"] {
            if {[get_property $input is_clock]} {
                lappend cells {*}[clock_path_cells $input]
                break
            }
        }
    }
    set ::clock_net_cells($key) $cells
    return $cells
}

# At the top the partitions' timing views count as registers, but their clock
# pins end the top's tree and are reported apart.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [$pin instance] ref_name] ne "wfe_chan"} {
            lappend pins $pin
        }
    }
    return $pins
}

# Prints each clock's buffer count and the register clock pins with none
# above them, and returns 1 only if every clock that reaches a register has a
# buffer above every one of its pins.
proc clocks_have_tree {} {
    set built 1
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins [register_clock_pins $clock]
        set buffers {}
        set bare 0
        foreach pin $pins {
            set buffered 0
            foreach instance [clock_path_cells $pin] {
                if {[regexp {^(BUF|INV|HB|CKINV)} [get_property $instance ref_name]]} {
                    lappend buffers [get_full_name $instance]
                    set buffered 1
                }
            }
            if {!$buffered} {
                incr bare
            }
        }
        set buffers [llength [lsort -unique $buffers]]
        if {![llength $pins]} {
            set state none
        } elseif {$buffers == 0} {
            set state ideal
        } elseif {$bare} {
            set state partial
        } else {
            set state built
        }
        puts "tree $name $state $buffers $bare"
        if {$state in {ideal partial}} {
            set built 0
        }
    }
    return $built
}

proc picoseconds {time} {
    return [format %.1f [sta::time_sta_ui $time]]
}
