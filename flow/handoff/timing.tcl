set project_root $::env(PROJECT_ROOT)
set handoff_dir $::env(HANDOFF_DIR)
set build_dir $::env(BUILD_DIR)

source $project_root/flow/lib/settings.tcl
source $project_root/flow/lib/procs.tcl
source $project_root/flow/wfe/setup.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set tag [dict get $corner_tags $corner]

# LIBRARIES
# The partition is timed from its delivered model of this mode, not from the
# views that the top was built with.
set macro_libs [dict create $corner [list $lib_dir/$merge_bank_master.lib \
    $handoff_dir/$partition_master/${partition_master}_${mode}_$tag.lib]]
suppress_msg 1212
foreach liberty [corner_liberty $corner] {
    read_liberty $liberty
}
read_verilog $handoff_dir/$top_module/$top_module.v
link_design $top_module

# PARASITICS
# A SPEF that stops early or names other nets leaves drivers without wires.
# Only a driver whose net has nothing else on it may go without. A port's
# net carries the port's name.
read_spef $handoff_dir/$top_module/${top_module}_$tag.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "no annotation summary in: $annotation"
}
set missing {}
set dangling 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend missing $name
    } else {
        incr dangling
    }
}
puts "parasitics: $dangling unannotated drivers with nothing to drive, [llength $missing] with loads"
if {[llength $missing]} {
    puts [join [lrange $missing 0 19] "\n"]
    error "[llength $missing] drivers with loads but no parasitics"
}

# CONSTRAINTS
# The delivered constraints of this mode and corner stand alone: the
# sign-off helper that the project's own constraints source must not be
# needed, nor be defined by them.
set sdc $handoff_dir/$top_module/${mode}_$tag.sdc
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^\s*source\M} $text]} {
    error "$sdc sources a file"
}
read_constraints $sdc
if {[llength [info procs at_mean_arrival]] || [llength [info procs mean_clock_arrival]]} {
    error "$sdc defines the sign-off helper's procedures"
}
puts "readback constraints $sdc stand alone"

# SLACK
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "readback %s %s setup %.1f ps hold %.1f ps" $mode $tag $setup $hold]
set channel [open $build_dir/slack.txt w]
puts $channel [format "%s %s %.2f %.2f" $mode $tag $setup $hold]
close $channel

# PORT FAMILIES
# Worst setup and hold from each family of inputs, and the delay of the
# hold and delay cells (HB*) on the worst setup path.
proc delay_cell_delay {ports} {
    sta::redirect_string_begin
    report_checks -from $ports -path_delay max -sort_by_slack -digits 2
    set report [sta::redirect_string_end]
    set total 0.0
    set count 0
    foreach line [split $report "\n"] {
        if {[regexp {slack \(} $line]} {
            break
        }
        if {[regexp {^\s*(-?[\d.]+)\s+[\d.]+\s+[\^v]\s+\S+/\S+\s+\((HB\S+)\)} $line -> delay cell]} {
            set total [expr {$total + $delay}]
            incr count
        }
    }
    return [list $count $total]
}

proc worst_from {ports side} {
    set ends [find_timing_paths -from $ports -path_delay $side]
    if {![llength $ends]} {
        return -
    }
    return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
}

if {[info exists ::env(PORT_FAMILIES)]} {
    set channel [open $build_dir/ports.txt w]
    foreach family $::env(PORT_FAMILIES) {
        set ports [get_ports -filter "direction == input" $family]
        if {![llength $ports]} {
            error "port family $family matches no input"
        }
        lassign [delay_cell_delay $ports] cells delay
        set line [format "%-16s setup %7s hold %7s  delay cells on the setup path %2d, %.1f ps" $family \
            [worst_from $ports max] [worst_from $ports min] $cells $delay]
        puts $line
        puts $channel $line
    }
    close $channel
}

# CLOCK PAIRS
# Worst setup and hold between two clocks that are timed as synchronous.
if {[info exists ::env(CLOCK_PAIRS)]} {
    set channel [open $build_dir/clock_pairs.txt w]
    foreach pair $::env(CLOCK_PAIRS) {
        lassign [split $pair :] from to
        set slacks {}
        foreach side {max min} {
            set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
            lappend slacks [expr {[llength $ends] ? [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "-"}]
        }
        set line [format "%-8s to %-8s setup %7s hold %7s" $from $to {*}$slacks]
        puts $line
        puts $channel $line
    }
    close $channel
}
