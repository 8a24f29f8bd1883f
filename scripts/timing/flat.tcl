source [file dirname [info script]]/libraries.tcl

set mode $::env(MODE)
set partitions {u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7}

# NETLISTS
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
foreach partition $partitions {
    if {[get_property [get_cells $partition] ref_name] ne "wfe_chan"} {
        error "$partition is not bound to the partition netlist"
    }
}
puts "input netlists $::env(TOP_NETLIST) $::env(CHAN_NETLIST)"

# PARASITICS
# Each copy of the partition reads the same SPEF under its own path.
if {$::env(TOP_SPEF) ne "" && $::env(CHAN_SPEF) ne ""} {
    require_file "top parasitics" $::env(TOP_SPEF)
    require_file "partition parasitics" $::env(CHAN_SPEF)
    read_spef $::env(TOP_SPEF)
    foreach partition $partitions {
        read_spef -path $partition $::env(CHAN_SPEF)
    }
    puts "parasitics extracted $::env(TOP_SPEF) $::env(CHAN_SPEF)"
} else {
    puts "parasitics none"
}

# CONSTRAINTS
# The port budgets count from the mean register arrival only when the
# constraints are read with the tree built, so once a tree is found they are
# read again.
read_sdc $project_root/constraints/wfe/$mode.sdc
set tree_built [clocks_have_tree]
if {$tree_built} {
    set ::clock_tree_built 1
    read_sdc $project_root/constraints/wfe/$mode.sdc
}

# The top's constraints stop at the partition pins, where the timer finds no
# endpoint for their reset bounds. Each copy takes the partition's own
# exceptions from the RESETS section of the same mode's constraints onward,
# under the copy's name, with its channel reset port renamed and the input
# delays left to the top.
set channel [open $project_root/constraints/wfe_chan/$mode.sdc]
set text [read $channel]
close $channel
set start [string first "# RESETS" $text]
if {$start < 0} {
    error "partition constraints: no RESETS section"
}
set lines [split [string range $text $start end] "\n"]
set exceptions [lsearch -all -inline -regexp -not $lines {^set_input_delay}]
foreach partition $partitions {
    set index [string range $partition end end]
    current_instance $partition
    eval [string map [list {get_ports ch_rst_n} "get_ports ch_rst_n$index"] [join $exceptions "\n"]]
    current_instance
}

if {$tree_built} {
    set_propagated_clock [all_clocks]
    puts "clocks propagated"
} else {
    puts "clocks ideal"
}

# SLACK
foreach side {max min} {
    set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} {
        puts "slack $side none"
        continue
    }
    set path_end [lindex $worst 0]
    puts [format "slack %s %.1f %s %s" $side [sta::time_sta_ui [$path_end slack]] \
        [get_full_name [[[$path_end path] start_path] pin]] [get_full_name [$path_end pin]]]
}
# CHANNEL REFERENCE
# The channel budgets count from two references at once (Timing plan,
# Channel reference): the one that sign-off reads at the top, which is the
# partition's clock pin in the functional mode and the mean arrival at the
# top's own scan_clk registers in the shift mode, and the mean arrival at
# partition N's registers, which only this flat session can measure. The
# top, which sees the partition as a model, takes the latter as the arrival
# at the partition's clock pin plus the partition's own mean arrival past
# that pin. Each line gives, for one channel, the arrival at the output of
# the buffer that drives the partition pin, the flat mean at the
# partition's registers and the sign-off reference, all as the constraints
# just read measured them, so that the top's figure can be set against
# them.
if {$tree_built} {
    foreach partition $partitions {
        set index [string range $partition end end]
        set clock [expr {$mode eq "func" ? "ch_clk$index" : "scan_clk"}]
        set pin [channel_pin_arrival $clock [channel_pin_driver $partition ch_clk]]
        set registers [channel_flat_registers $clock $partition ch_clk $mode]
        set signoff [expr {$mode eq "func" ? $pin : [channel_top_mean $clock 0]}]
        puts [format "reference ch_clk%s pin %.1f registers %.1f signoff %.1f" $index $pin $registers $signoff]
    }
}

# PORT FAMILIES
# Worst setup and hold from each channel input family and to the request
# outputs, for the run records.
foreach {family direction pattern} {pcN_rsp_* input pc*_rsp_* pcN_req_ready input pc*_req_ready pcN_req_* output pc*_req_*} {
    set ports [get_ports -quiet -filter "direction == $direction" $pattern]
    if {![llength $ports]} {
        error "port family $family matches no $direction"
    }
    set side_option [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list $family]
    foreach side {max min} {
        set worst [find_timing_paths $side_option $ports -path_delay $side -sort_by_slack]
        if {![llength $worst]} {
            error "port family $family: no [expr {$side eq "max" ? "setup" : "hold"}] path timed"
        }
        lappend row [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]]
    }
    puts "family [join $row]"
}
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
puts "done"
