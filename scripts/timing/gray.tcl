source [file dirname [info script]]/libraries.tcl

load_level_settings wfe_chan
read_libraries $analysis_corner
puts "corner $analysis_corner"
read_layout $::env(LAYOUT_DEF) $::env(LAYOUT_SPEF)
read_sdc $project_root/constraints/wfe_chan/func.sdc

if {[clocks_have_tree]} {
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

# BIT DELAYS
# The delay runs from the source clock pin to the first stage's D pin, with
# the launch clock's latency taken off as set_max_delay -ignore_clock_latency
# does. A path that no set_max_delay covers is printed as such and fails in
# the wrapper, because its arrival would carry the clock edges.
foreach {pointer source_name first_name} $pointers {
    set sources [get_cells -hierarchical $source_name*]
    set firsts [get_cells -hierarchical $first_name*]
    puts "pointer $pointer [llength $sources] [llength $firsts]"
    foreach first $firsts {
        set name [get_full_name $first]
        if {![regexp {\[([0-9]+)\]} [string range $name [string length $first_name] end] -> bit]} {
            puts "unparsed $name"
            continue
        }
        set data_pin [get_pins -of_objects $first -filter "direction == input && name == D"]
        set ends [find_timing_paths -from $sources -to $data_pin -path_delay max \
            -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts "unreached $pointer $bit $name"
            continue
        }
        set path_end [lindex $ends 0]
        set launch [[[[$path_end path] start_path] pin] instance]
        set delay [expr {[$path_end data_arrival_time] - [$path_end source_clk_latency]}]
        set kind [expr {[$path_end is_path_delay] ? "bounded" : "unbounded"}]
        puts "bit $pointer $bit [picoseconds $delay] $kind [get_full_name $launch] $name"
    }
}
puts "done"
