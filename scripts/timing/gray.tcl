source [file dirname [info script]]/libraries.tcl

# EARLY ARRIVALS
# The partition's constraints take hold off each Gray pointer's crossing,
# and a false path drops the early arrival at its end as well. Both levels
# therefore read the partition's constraints without those lines, and each
# pointer gets a set_min_delay of 0 with -ignore_clock_latency in their
# place (see BIT DELAYS), so that its early path is timed from the source
# clock pin as the late one is. Setup is untouched. Three lines are
# expected: the reorder heads' loop, the write and the read pointer.
proc without_pointer_hold {lines} {
    set pattern {^\s*set_false_path -hold .*;# Gray pointer\s*$}
    set dropped [llength [lsearch -all -regexp $lines $pattern]]
    if {$dropped != 3} {
        error "partition constraints: $dropped Gray pointer hold exceptions found, 3 expected"
    }
    puts "hold exceptions dropped $dropped"
    return [lsearch -all -inline -regexp -not $lines $pattern]
}

# DESIGN
# The routed hierarchy is read as the flat check reads it. The partition
# alone is read from its own layout with its own constraints.
if {$level eq "flat"} {
    set copies {u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7}
    load_level_settings flat
    foreach liberty [corner_liberty $analysis_corner] {
        read_liberty $liberty
    }
    require_file "partition netlist" $::env(CHAN_NETLIST)
    require_file "top netlist" $::env(TOP_NETLIST)
    read_verilog $::env(CHAN_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design wfe
    puts "corner $analysis_corner"
    foreach copy $copies {
        if {[get_property [get_cells $copy] ref_name] ne "wfe_chan"} {
            error "$copy is not bound to the partition netlist"
        }
    }
    puts "input netlists $::env(TOP_NETLIST) $::env(CHAN_NETLIST)"

    if {$::env(TOP_SPEF) ne "" && $::env(CHAN_SPEF) ne ""} {
        require_file "top parasitics" $::env(TOP_SPEF)
        require_file "partition parasitics" $::env(CHAN_SPEF)
        read_spef $::env(TOP_SPEF)
        foreach copy $copies {
            read_spef -path $copy $::env(CHAN_SPEF)
        }
        puts "parasitics extracted $::env(TOP_SPEF) $::env(CHAN_SPEF)"
    } else {
        puts "parasitics none"
    }

    # The port budgets need the tree to be known, so the top's constraints
    # are read a second time once a tree is found.
    read_sdc $project_root/constraints/wfe/func.sdc
    set tree_built [clocks_have_tree]
    if {$tree_built} {
        set ::clock_tree_built 1
        read_sdc $project_root/constraints/wfe/func.sdc
    }

    # The pointer bounds sit in the partition's CLOCK CROSSINGS section, which
    # the top's constraints cannot reach. Each copy takes the partition's
    # exceptions from RESETS onward under its own name, with its own channel
    # reset port and without the input delays, as in the flat check.
    set channel [open $project_root/constraints/wfe_chan/func.sdc]
    set text [read $channel]
    close $channel
    set start [string first "# RESETS" $text]
    if {$start < 0 || [string first "# CLOCK CROSSINGS" $text] < $start} {
        error "partition constraints: no RESETS section ahead of the CLOCK CROSSINGS"
    }
    set lines [split [string range $text $start end] "\n"]
    set exceptions [without_pointer_hold [lsearch -all -inline -regexp -not $lines {^set_input_delay}]]
    foreach copy $copies {
        set index [string range $copy end end]
        current_instance $copy
        eval [string map [list {get_ports ch_rst_n} "get_ports ch_rst_n$index"] [join $exceptions "\n"]]
        current_instance
    }
} else {
    set copies {wfe_chan}
    load_level_settings wfe_chan
    read_libraries $analysis_corner
    puts "corner $analysis_corner"
    read_layout $::env(LAYOUT_DEF) $::env(LAYOUT_SPEF)
    set channel [open $project_root/constraints/wfe_chan/func.sdc]
    set lines [without_pointer_hold [split [read $channel] "\n"]]
    close $channel
    set copy_path $::env(GRAY_SDC)
    set channel [open $copy_path w]
    puts $channel [join $lines "\n"]
    close $channel
    read_sdc $copy_path
    set tree_built [clocks_have_tree]
}

if {$tree_built} {
    set_propagated_clock [all_clocks]
    puts "clocks propagated"
} else {
    puts "clocks ideal"
}

# POINTERS
set pointers {
    head_even u_response.head_even_gray u_reorder_read.u_head_even_sync.stage_first
    head_odd u_response.head_odd_gray u_reorder_read.u_head_odd_sync.stage_first
    write u_request_fifo.wptr_gray u_request_fifo.u_write_pointer_sync.stage_first
    read u_request_fifo.rptr_gray u_request_fifo.u_read_pointer_sync.stage_first
}

# EARLY BOUND
# Only this session's: the bound makes each early path a path-delay path
# whose arrival starts at the source clock pin, like the late one's.
foreach copy $copies {
    if {$level eq "flat"} {
        current_instance $copy
    }
    foreach {pointer source_name first_name} $pointers {
        set_min_delay 0 -ignore_clock_latency -from [get_cells -hierarchical $source_name*] \
            -to [get_cells -hierarchical $first_name*]
    }
    current_instance
}

# BIT DELAYS
# The delay runs from the source clock pin to the first stage's D pin, with
# the launch clock's latency taken off as set_max_delay -ignore_clock_latency
# does. A path that no set_max_delay covers is printed as such and fails in
# the wrapper, because its arrival would carry the clock edges. Each bit is
# timed twice: late (max, with the late derates), which the bound checks,
# and early (min, with the early derates), so that the wrapper takes the
# skew as the latest late arrival less the earliest early one.
foreach copy $copies {
    if {$level eq "flat"} {
        current_instance $copy
    }
    foreach {pointer source_name first_name} $pointers {
        set sources [get_cells -hierarchical $source_name*]
        set firsts [get_cells -hierarchical $first_name*]
        puts "pointer $copy $pointer [llength $sources] [llength $firsts]"
        foreach first $firsts {
            set name [get_full_name $first]
            if {![regexp {\[([0-9]+)\]} [string range [get_name $first] [string length $first_name] end] -> bit]} {
                puts "unparsed $name"
                continue
            }
            set data_pin [get_pins -of_objects $first -filter "direction == input && name == D"]
            set ends [find_timing_paths -from $sources -to $data_pin -path_delay max \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} {
                puts "unreached $copy $pointer $bit $name"
                continue
            }
            set path_end [lindex $ends 0]
            set launch [[[[$path_end path] start_path] pin] instance]
            set delay [expr {[$path_end data_arrival_time] - [$path_end source_clk_latency]}]
            set kind [expr {[$path_end is_path_delay] ? "bounded" : "unbounded"}]
            puts "bit $copy $pointer $bit [picoseconds $delay] $kind [get_full_name $launch] $name"
            set early_ends [find_timing_paths -from $sources -to $data_pin -path_delay min \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $early_ends]} {
                puts "unreached early $copy $pointer $bit $name"
                continue
            }
            set early_end [lindex $early_ends 0]
            set early_launch [[[[$early_end path] start_path] pin] instance]
            set early_delay [expr {[$early_end data_arrival_time] - [$early_end source_clk_latency]}]
            set early_kind [expr {[$early_end is_path_delay] ? "bounded" : "unbounded"}]
            puts "early $copy $pointer $bit [picoseconds $early_delay] $early_kind [get_full_name $early_launch] $name"
        }
    }
    current_instance
}
puts "done"
