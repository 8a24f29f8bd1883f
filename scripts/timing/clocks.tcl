source [file dirname [info script]]/libraries.tcl

load_level_settings $level
read_libraries $analysis_corner
puts "corner $analysis_corner"
read_layout $::env(LAYOUT_DEF) $::env(LAYOUT_SPEF)
read_sdc [expr {$level eq "wfe" ? $::env(WFE_SDC) : "$project_root/constraints/wfe_chan/func.sdc"}]

# Latencies taken with ideal clocks would read zero, so they are not printed.
set tree_built [clocks_have_tree]
if {$tree_built} {
    set_propagated_clock [all_clocks]
    puts "clocks propagated"
    sta::find_timing_cmd 1
} else {
    puts "clocks ideal"
}

# LATENCY
# The late arrival of the port's rising edge, found by the clock edge in the
# path's tag, so that an inverting stage cannot hand over the falling edge.
proc rise_latency {pin} {
    set latency ""
    set ::latency_clock ""
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
            if {$path eq "NULL" || ![regexp {(\S+) ([\^v]) \(clock} [$path tag] -> clock edge] || $edge ne "^"} {
                continue
            }
            set arrival [sta::time_sta_ui [$path arrival]]
            if {$latency eq "" || $arrival > $latency} {
                set latency $arrival
                set ::latency_clock $clock
            }
        }
    }
    return $latency
}

foreach clock [expr {$tree_built ? [all_clocks] : {}}] {
    set name [get_name $clock]
    set latencies {}
    foreach pin [register_clock_pins $clock] {
        set latency [rise_latency $pin]
        if {$latency eq ""} {
            puts "unclocked $name [get_full_name $pin]"
        } else {
            lappend latencies $latency
        }
    }
    if {[llength $latencies]} {
        set latencies [lsort -real $latencies]
        puts [format "latency %s registers %d %.1f %.1f" $name [llength $latencies] [lindex $latencies 0] [lindex $latencies end]]
    }
}

# PARTITION CLOCK PINS
# At the top each partition's clock pins count as the end of the top's tree.
if {$tree_built && $level eq "wfe"} {
    foreach instance [get_cells u_chan*] {
        foreach port {core_clk ch_clk} {
            set pin [get_pins [get_full_name $instance]/$port]
            set latency [rise_latency $pin]
            if {$latency eq ""} {
                puts "unclocked pin [get_full_name $pin]"
            } else {
                puts [format "pin %s %s %.1f" [get_full_name $pin] $::latency_clock $latency]
            }
        }
    }
}
puts "done"
