# CLOCKS
# The clock mux beside each clock pin sends scan_clk to every register of the
# top and to both clock pins of every partition.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
set_case_analysis 1 [get_ports scan_mode] ;# scan_clk through the clock muxes, synchronized resets held inactive

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The merge banks have a typical view only, so their own delays get 10%
# either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The tester owns 40% of the scan period on each side of every port.
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# The ports of pseudo-channel N and of its partition's channel-side chain
# meet only registers inside partition N, which take scan_clk through its
# channel clock pin. As in the functional mode, where the partition is a
# timing model their budgets count, once the tree is built, from that pin
# plus the mean arrival past it at the partition's registers, which the
# partition's view session writes beside each view (Timing plan, Channel
# reference); in flat timing the helper's mean over every register stands.
# With several corners in one mode, each check takes the bound that is
# pessimistic for it, as in the functional mode. Returns the reference and
# both arrivals.
proc partition_reference {clock partition pin} {
    set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    if {!$tree_built || ![llength [get_lib_cells -quiet */wfe_chan]]} {
        return [list [at_mean_arrival $clock] 0.0 0.0]
    }
    set arrivals {}
    foreach library [get_libs wfe_chan_*] {
        if {[info exists ::constraint_corner] && ![string match *_$::constraint_corner [get_name $library]]} {
            continue
        }
        set path [file rootname [get_property $library filename]].arrivals
        set file [open $path]
        set found [regexp -line "^$pin (\[0-9.\]+)\$" [read $file] -> arrival]
        close $file
        if {!$found} {
            error "partition reference: no $pin arrival in $path"
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        error "partition reference: no partition view in this session gives its clock arrivals"
    }
    set edge [list -clock $clock -reference_pin [get_pins $partition/$pin]]
    return [list $edge [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

foreach channel {0 1 2 3 4 5 6 7} {
    lassign [partition_reference scan_clk u_chan$channel ch_clk] channel_edge earliest latest
    set channel_chain [expr {2 * $channel}]
    set channel_inputs [get_ports "pc${channel}_rsp_* pc${channel}_req_ready scan_in[$channel_chain]"]
    set channel_outputs [get_ports "pc${channel}_req_valid pc${channel}_req_addr* pc${channel}_req_tag* scan_out[$channel_chain]"]
    set_input_delay {*}$channel_edge -max [expr {4000 + $latest}] $channel_inputs
    set_input_delay {*}$channel_edge -min [expr {0 + $earliest}] $channel_inputs
    set_output_delay {*}$channel_edge -max [expr {4000 - $earliest}] $channel_outputs
    set_output_delay {*}$channel_edge -min [expr {0 - $latest}] $channel_outputs
}

# Every other port counts from the mean arrival at the registers that the
# helper finds.
set other_chains {1 3 5 7 9 11 13 15 16 17}
set data_inputs [get_ports -filter "direction == input" \
    [concat {act_* res_* axil_* scan_en} [lmap chain $other_chains {string cat scan_in\[$chain\]}]]]
set data_outputs [get_ports -filter "direction == output" \
    [concat {act_* res_* axil_*} [lmap chain $other_chains {string cat scan_out\[$chain\]}]]]
set_input_delay {*}$scan_edge -max 4000 $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs
set_output_delay {*}$scan_edge -max 4000 $data_outputs
set_output_delay {*}$scan_edge -min 0 $data_outputs

# The functional clock pins reach only the clock muxes, which scan_mode holds
# on scan_clk in this mode. Holding the pins low as well keeps the timer from
# taking each mux as a clock gate on scan_clk.
set_case_analysis 0 [get_ports {core_clk cfg_clk ch_clk*}]

# RESETS
# As in the functional mode, the reset inputs count from the clock's port
# edge, so that the bounds below take in the wire and not the clock tree.
set reset_inputs [get_ports {core_rst_n cfg_rst_n ch_rst_n*}]
set_input_delay -clock scan_clk 0 $reset_inputs

# The reset inputs stay asynchronous in this mode, and only the wire into
# each two-flop synchronizer, the top's own or a partition's, is bounded.
set core_reset_ends [concat [get_cells -hierarchical u_core_reset_sync.stage_*] [get_pins u_chan*/core_rst_n]]
set cfg_reset_ends [get_cells -hierarchical u_cfg_reset_sync.stage_*]
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_ends
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_ends ;# asynchronous assertion
set_max_delay 800 -ignore_clock_latency -from [get_ports cfg_rst_n] -to $cfg_reset_ends
set_false_path -hold -from [get_ports cfg_rst_n] -to $cfg_reset_ends ;# asynchronous assertion
foreach channel {0 1 2 3 4 5 6 7} {
    # Channel resets go straight to the partition, which synchronizes them
    set_max_delay 800 -ignore_clock_latency -from [get_ports ch_rst_n$channel] -to [get_pins u_chan$channel/ch_rst_n]
    set_false_path -hold -from [get_ports ch_rst_n$channel] -to [get_pins u_chan$channel/ch_rst_n] ;# asynchronous assertion
}
