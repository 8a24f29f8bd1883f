# CLOCKS
# cfg_clk is core_clk divided by two outside the block, with rising edges
# aligned at the ports, so paths between the two are timed as synchronous.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 -waveform {0 1000} [get_ports cfg_clk]
foreach channel {0 1 2 3 4 5 6 7} {
    create_clock -name ch_clk$channel -period 1250 [get_ports ch_clk$channel]
}

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -setup 40 [get_clocks ch_clk*]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
set_case_analysis 0 [get_ports scan_mode] ;# functional clocks through the clock muxes
set_case_analysis 0 [get_ports scan_en] ;# every scan flop loads its data input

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
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set cfg_edge [at_mean_arrival cfg_clk]

# Pseudo-channels, each on its own clock. Their budgets count from the mean
# arrival of ch_clkN at its registers, all of which stand inside partition N.
# Where the partition is timed from its netlist, as in flat timing, the helper
# finds them. Where it is a timing model, the budgets count, once the tree is
# built, from the partition's clock pin plus the mean arrival past that pin at
# the partition's registers, which the partition's view session writes beside
# each view (Timing plan, Channel reference). With several corners in one
# mode, each check takes the bound that is pessimistic for it: the latest
# arrival for input maximums and output minimums, the earliest for input
# minimums and output maximums. Returns the reference and both arrivals.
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
    lassign [partition_reference ch_clk$channel u_chan$channel ch_clk] channel_edge earliest latest
    set response_inputs [get_ports "pc${channel}_rsp_* pc${channel}_req_ready"]
    set request_outputs [get_ports "pc${channel}_req_valid pc${channel}_req_addr* pc${channel}_req_tag*"]
    set_input_delay {*}$channel_edge -max [expr {560 + $latest}] $response_inputs
    set_input_delay {*}$channel_edge -min [expr {0 + $earliest}] $response_inputs
    set_output_delay {*}$channel_edge -max [expr {550 - $earliest}] $request_outputs
    set_output_delay {*}$channel_edge -min [expr {0 - $latest}] $request_outputs
}

# Activation and result streams
set stream_inputs [get_ports {act_valid act_data[*] res_ready}]
set stream_outputs [get_ports {act_ready res_valid res_data[*]}]
set_input_delay {*}$core_edge -max 500 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 500 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# AXI4-Lite register port
set register_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set register_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$cfg_edge -max 800 $register_inputs
set_input_delay {*}$cfg_edge -min 0 $register_inputs
set_output_delay {*}$cfg_edge -max 800 $register_outputs
set_output_delay {*}$cfg_edge -min 0 $register_outputs

# Scan ports carry no traffic in this mode. They get the shift budget of 40%
# of their own chain's clock, so that check_setup sees every port timed, from
# the same reference as their clock's other ports.
foreach channel {0 1 2 3 4 5 6 7} {
    set channel_chain [expr {2 * $channel}]
    set core_chain [expr {2 * $channel + 1}]
    lassign [partition_reference ch_clk$channel u_chan$channel ch_clk] channel_edge earliest latest
    set_input_delay {*}$channel_edge -max [expr {500 + $latest}] [get_ports scan_in[$channel_chain]]
    set_input_delay {*}$channel_edge -min [expr {0 + $earliest}] [get_ports scan_in[$channel_chain]]
    set_output_delay {*}$channel_edge -max [expr {500 - $earliest}] [get_ports scan_out[$channel_chain]]
    set_output_delay {*}$channel_edge -min [expr {0 - $latest}] [get_ports scan_out[$channel_chain]]
    set_input_delay {*}$core_edge -max 400 [get_ports scan_in[$core_chain]]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_in[$core_chain]]
    set_output_delay {*}$core_edge -max 400 [get_ports scan_out[$core_chain]]
    set_output_delay {*}$core_edge -min 0 [get_ports scan_out[$core_chain]]
}
set_input_delay {*}$core_edge -max 400 [get_ports scan_in[16]]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in[16]]
set_output_delay {*}$core_edge -max 400 [get_ports scan_out[16]]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out[16]]
set_input_delay {*}$cfg_edge -max 800 [get_ports scan_in[17]]
set_input_delay {*}$cfg_edge -min 0 [get_ports scan_in[17]]
set_output_delay {*}$cfg_edge -max 800 [get_ports scan_out[17]]
set_output_delay {*}$cfg_edge -min 0 [get_ports scan_out[17]]

# scan_clk reaches only the clock muxes, which scan_mode holds on the
# functional clocks in this mode. Holding it low as well keeps the timer from
# taking the muxes as clock gates between scan_clk and each functional clock.
set_case_analysis 0 [get_ports scan_clk]

# RESETS
# A reset input is launched by no register, so its delay counts from the
# port edge of its clock. Counted from the mean register arrival it would
# put the whole clock tree into the bounds below, which leave clock latency
# out.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
foreach channel {0 1 2 3 4 5 6 7} {
    set_input_delay -clock ch_clk$channel 0 [get_ports ch_rst_n$channel]
}

# Each reset input is asserted asynchronously and released through a
# two-flop synchronizer in the level that uses it, the top's own or one in
# each partition, so only the wire into the synchronizer is bounded.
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
