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
# The mode's cases come before the port budgets, whose channel references
# are measured as the budgets are read.
set_case_analysis 0 [get_ports scan_mode] ;# functional clocks through the clock muxes
set_case_analysis 0 [get_ports scan_en] ;# every scan flop loads its data input

# scan_clk reaches only the clock muxes, which scan_mode holds on the
# functional clocks in this mode. Holding it low as well keeps the timer from
# taking the muxes as clock gates between scan_clk and each functional clock.
set_case_analysis 0 [get_ports scan_clk]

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

# CHANNEL REFERENCES
# The ports of pseudo-channel N, and of its partition's channel-side chain,
# meet only registers inside partition N. Their budgets hold against two
# references at once (Timing plan, Channel reference):
# - the one that sign-off reads, which in the functional mode is the
#   partition's clock pin and in the shift mode the mean arrival at the
#   top's own scan_clk registers;
# - the one that flat timing reads, the mean arrival at partition N's
#   registers.
# Each check takes the one that is pessimistic for it: input maximums count
# from the later, input minimums from the earlier, output maximums before
# the next edge of the earlier and output minimums from the later.
#
# Every bound is written against one pin beside the partition: its clock pin
# where the partition is a timing model, and the output of the buffer that
# drives that pin in flat timing, which the pin's own wire leaves a few ps
# ahead of the pin. Where the partition is a model, its registers' arrival
# is the pin's plus the partition's own mean arrival past the pin, which the
# partition's view session writes beside each view. In flat timing it is the
# mean over partition N's registers that the helper measures. Arrivals are
# the midpoint of early and late, as the helper takes them. Before the tree
# there is one reference, the clock's edge.
set ::channel_reference_cache {}

# The session's scene while the flow reads each mode and corner on its own.
proc channel_scene {} {
    return [expr {[info exists ::constraint_scene] ? $::constraint_scene : ""}]
}

# The midpoint of the early and late rising arrival of a clock at a pin, ps.
proc channel_pin_arrival {clock pin} {
    set scene [channel_scene]
    set scene_option [expr {$scene eq "" ? {} : [list -scene $scene]}]
    sta::redirect_string_begin
    set failed [catch {report_arrival {*}$scene_option -digits 6 $pin} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "channel reference: $message"
    }
    set number {(-?[0-9]+(?:\.[0-9]+)?)}
    if {![regexp "\\($clock \\^\\) r $number:$number" $text -> early late]} {
        error "channel reference: no rising $clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Flat timing only: the mean arrival of a clock at the registers that
# partition's clock pin feeds, reached through its tree of buffers, inverters
# and clock gates, and, under the name top, at the top's own registers, ps,
# by the helper's own measure. The output of the buffer that drives the pin
# is given for each partition.
proc channel_flat_means {clock drivers} {
    if {![dict exists $::channel_reference_cache $clock]} {
        if {[info commands ::clock_arrival::measure] eq ""} {
            error "channel reference: this timer has no register arrivals from the helper for flat timing"
        }
        lassign [::clock_arrival::measure $clock] name pins means
        if {[dict size $means] != 1} {
            error "channel reference: flat timing needs one corner, not [dict size $means]"
        }
        set latency {}
        dict for {pin corners} $pins {
            dict set latency [sta::get_full_name $pin] [sta::time_sta_ui [lindex [dict values $corners] 0]]
        }
        set found {}
        set reached {}
        dict for {partition driver} $drivers {
            set times {}
            set frontier [list $driver]
            while {[llength $frontier]} {
                set next {}
                foreach output $frontier {
                    set pins [$output connected_pin_iterator]
                    while {[$pins has_next]} {
                        set load [$pins next]
                        if {[$load is_hierarchical] || [sta::get_full_name $load] eq [sta::get_full_name $output]} continue
                        set load_name [sta::get_full_name $load]
                        if {[dict exists $latency $load_name]} {
                            lappend times [dict get $latency $load_name]
                            dict set reached $load_name 1
                            continue
                        }
                        foreach out [get_pins -of_objects [$load instance] -filter "direction == output"] {
                            if {[sta::is_clock $out]} {
                                lappend next $out
                            }
                        }
                    }
                    $pins finish
                }
                set frontier $next
            }
            if {![llength $times]} {
                error "channel reference: $clock reaches no register through the clock pin of $partition"
            }
            dict set found $partition [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
        set top {}
        dict for {name time} $latency {
            if {![string match u_chan?/* $name]} {
                lappend top $time
            }
        }
        if {[llength $top]} {
            dict set found top [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
        }
        dict set ::channel_reference_cache $clock $found
    }
    return [dict get $::channel_reference_cache $clock]
}

# The output of the buffer that drives a partition's clock pin.
proc channel_pin_driver {partition pin} {
    set net [get_nets -of_objects [get_pins $partition/$pin]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        error "channel reference: $partition/$pin has no single driver"
    }
    return $driver
}

# The partition's own mean arrival past its clock pin at this session's
# corners, from the file beside each of its views.
proc channel_partition_arrivals {pin} {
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
            error "channel reference: no $pin arrival in $path"
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        error "channel reference: no partition view in this session gives its clock arrivals"
    }
    return $arrivals
}

# Flat timing only: the mean arrival at the registers behind a partition's
# clock pin, ps. In the shift mode scan_clk reaches every partition, and all
# are measured at once.
proc channel_flat_registers {clock partition pin mode} {
    set drivers [dict create]
    foreach other [expr {$mode eq "func" ? [list $partition] : {u_chan0 u_chan1 u_chan2 u_chan3 u_chan4 u_chan5 u_chan6 u_chan7}}] {
        dict set drivers $other [channel_pin_driver $other $pin]
    }
    return [dict get [channel_flat_means $clock $drivers] $partition]
}

# The mean arrival of a clock at the top's own registers, ps.
proc channel_top_mean {clock model} {
    if {!$model} {
        set drivers [dict create]
        foreach index {0 1 2 3 4 5 6 7} {
            dict set drivers u_chan$index [channel_pin_driver u_chan$index ch_clk]
        }
        set means [channel_flat_means $clock $drivers]
        if {![dict exists $means top]} {
            error "channel reference: $clock reaches no register of the top's own"
        }
        return [dict get $means top]
    }
    if {![dict exists $::channel_reference_cache top $clock]} {
        dict set ::channel_reference_cache top $clock [mean_clock_arrival $clock [channel_scene]]
    }
    return [dict get $::channel_reference_cache top $clock]
}

# Returns the reference's words and the earliest and latest of the two
# references past it, ps.
proc channel_reference {clock partition pin mode} {
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        return [list [at_mean_arrival $clock] 0.0 0.0]
    }
    set_propagated_clock [get_clocks $clock]
    set model [llength [get_lib_cells -quiet */wfe_chan]]
    if {$model} {
        set reference [get_pins $partition/$pin]
    } else {
        set reference [channel_pin_driver $partition $pin]
    }
    set pin_arrival [channel_pin_arrival $clock $reference]
    if {$model} {
        set registers [channel_partition_arrivals $pin]
    } else {
        set registers [list [expr {[channel_flat_registers $clock $partition $pin $mode] - $pin_arrival}]]
    }
    if {$mode eq "func"} {
        set signoff_reference 0.0
    } else {
        set signoff_reference [expr {[channel_top_mean $clock $model] - $pin_arrival}]
    }
    set offsets [concat $signoff_reference $registers]
    puts [format "channel reference %s %s: pin %.1f ps, sign-off reference %+.1f ps, registers %s ps past it" \
        $clock $partition $pin_arrival $signoff_reference [join [lmap offset $registers {format %+.1f $offset}] /]]
    # Rounded outward to 0.1 ps, the precision of the partition's file, so
    # that a measured offset never leaves a bound short of its value.
    set earliest [expr {floor([tcl::mathfunc::min {*}$offsets] * 10 + 1e-6) / 10.0}]
    set latest [expr {ceil([tcl::mathfunc::max {*}$offsets] * 10 - 1e-6) / 10.0}]
    return [list [list -clock $clock -reference_pin $reference] $earliest $latest]
}

foreach channel {0 1 2 3 4 5 6 7} {
    lassign [channel_reference ch_clk$channel u_chan$channel ch_clk func] channel_edge earliest latest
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
    lassign [channel_reference ch_clk$channel u_chan$channel ch_clk func] channel_edge earliest latest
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
