# Writes one level's constraints for one mode and corner as plain SDC. The
# project's constraints count port budgets from clock arrivals that a helper
# measures in the layout; here they are read once on the delivered netlist
# and parasitics, with the tree built, and written back by the timer with
# every reference resolved: a register clock pin or a partition clock pin,
# and numbers for this corner. The file needs nothing but a timer to read.
set project_root $::env(PROJECT_ROOT)
set handoff_dir $::env(HANDOFF_DIR)
set level $::env(LEVEL)

source $project_root/flow/lib/settings.tcl
source $project_root/flow/lib/procs.tcl
source $project_root/flow/$level/setup.tcl

# After the level's settings, which loop over the corners themselves.
set mode $::env(MODE)
set corner $::env(CORNER)
set tag [dict get $corner_tags $corner]

# LIBRARIES
# The top takes the partition's delivered model of this mode and corner,
# with the clock arrivals written beside it.
if {$level eq "wfe"} {
    set macro_libs [dict create $corner [list $lib_dir/$merge_bank_master.lib \
        $handoff_dir/$partition_master/${partition_master}_${mode}_$tag.lib]]
}
suppress_msg 1212
foreach liberty [corner_liberty $corner] {
    read_liberty $liberty
}

# PHYSICAL LIBRARIES
# The session runs in OpenROAD with every LEF read, as sign-off's own timing
# sessions do, so that the helper leaves the macros and the partitions out
# of the registers whose mean clock arrival the budgets count from. Read in a
# timer without LEF (R14, R17), it counted them in and named, at shift SS, a
# reference register some 2 ps off the one that sign-off names.
if {[info commands ::ord::get_db] eq ""} {
    error "the constraint session needs OpenROAD, to read the LEF views"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $handoff_dir/$level/$level.v
link_design $level
read_spef $handoff_dir/$level/${level}_$tag.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $project_root/constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# CHANNEL CLOCK ARRIVALS
# For the integration notes: where each channel's budgets count from at this
# corner, the arrival at the partition's clock pin plus the partition's own
# mean arrival past it.
if {$level eq "wfe" && $mode eq "func"} {
    set arrivals_file [file rootname [get_property [lindex [get_libs wfe_chan_*] 0] filename]].arrivals
    set channel [open $arrivals_file]
    if {![regexp -line {^ch_clk ([0-9.]+)$} [read $channel] -> partition_arrival]} {
        error "no ch_clk arrival in $arrivals_file"
    }
    close $channel
    foreach index {0 1 2 3 4 5 6 7} {
        set pin [get_pins u_chan$index/ch_clk]
        sta::redirect_string_begin
        report_arrival -digits 3 $pin
        set text [sta::redirect_string_end]
        if {![regexp "\\(ch_clk$index \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            error "no rising ch_clk$index arrival at u_chan$index/ch_clk"
        }
        set pin_arrival [expr {($early + $late) / 2.0}]
        puts [format "reference %s ch_clk%s pin %.1f partition %.1f registers %.1f" $tag $index $pin_arrival \
            $partition_arrival [expr {$pin_arrival + $partition_arrival}]]
    }
}

set out $::env(HANDOFF_SDC_OUT)
write_sdc -no_timestamp $out.body
set body [open $out.body]
set text [read $body]
close $body
file delete $out.body
if {[regexp -line {^\s*source\M} $text]} {
    error "written constraints still source a file"
}
set channel [open $out w]
puts $channel "# $level, $mode mode, $tag corner: constraints/$level/$mode.sdc as the timer read it on the"
puts $channel "# delivered netlist and parasitics, with every clock reference resolved for this corner."
puts $channel "# Written by flow/handoff/sdc.tcl. Worst slack in that session: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps."
puts -nonewline $channel $text
close $channel
puts [format "sdc %s %s %s: setup %.1f ps hold %.1f ps" $level $mode $tag $setup $hold]
