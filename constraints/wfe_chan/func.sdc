# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ch_clk -period 1250 [get_ports ch_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks ch_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk ch_clk}]

# MODE
set_case_analysis 0 [get_ports scan_mode] ;# functional mode, resets follow their synchronizers
set_case_analysis 0 [get_ports scan_en] ;# every scan flop loads its data input

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files and the activation SRAM have a typical view only, so
# their own delays get 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set channel_edge [at_mean_arrival ch_clk]
set core_edge [at_mean_arrival core_clk]

# Channel side, as at the top's pcN ports
set response_inputs [get_ports {rsp_valid rsp_tag[*] rsp_data[*]}]
set request_outputs [get_ports {req_valid req_addr[*] req_tag[*]}]

set_input_delay {*}$channel_edge -max 560 $response_inputs
set_input_delay {*}$channel_edge -min 0 $response_inputs
set_input_delay {*}$channel_edge -max 560 [get_ports req_ready]
set_input_delay {*}$channel_edge -min 0 [get_ports req_ready]
set_output_delay {*}$channel_edge -max 550 $request_outputs
set_output_delay {*}$channel_edge -min 0 $request_outputs

# Core side. The top drives and samples these pins from registers in its
# strip, at most about 400 um away before a retiming stage is added. That
# wire, buffered on M4 and M6, takes about 330 ps at SS, the top register's
# clock-to-output about 60 ps and the skew between the two trees about 30 ps,
# so the top keeps 450 ps and the partition gets the remaining 520 ps.
set core_inputs [get_ports {cmd_valid cmd_addr[*] cmd_beats[*] cmd_flush actw_valid actw_addr[*] actw_data[*] psum_credit}]
set core_outputs [get_ports {cmd_credit psum_valid psum_data[*] stat_up stat_idle}]

set_input_delay {*}$core_edge -max 450 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 450 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Scan ports carry no traffic in this mode. They get the shift budget of 40%
# of their own chain's clock, so that check_setup sees every port timed.
set_input_delay {*}$channel_edge -max 500 [get_ports scan_in[0]]
set_input_delay {*}$channel_edge -min 0 [get_ports scan_in[0]]
set_output_delay {*}$channel_edge -max 500 [get_ports scan_out[0]]
set_output_delay {*}$channel_edge -min 0 [get_ports scan_out[0]]
set_input_delay {*}$core_edge -max 400 [get_ports scan_in[1]]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in[1]]
set_output_delay {*}$core_edge -max 400 [get_ports scan_out[1]]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out[1]]

# RESETS
set channel_reset_sync [get_cells -hierarchical u_channel_reset.stage_*]
set core_reset_sync [get_cells -hierarchical u_core_reset.stage_*]

set_input_delay {*}$channel_edge 0 [get_ports ch_rst_n]
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]

# Each reset input is asserted asynchronously and released through its own
# two-flop synchronizer, so only the wire into the synchronizer is bounded.
set_max_delay 800 -ignore_clock_latency -from [get_ports ch_rst_n] -to $channel_reset_sync
set_false_path -hold -from [get_ports ch_rst_n] -to $channel_reset_sync ;# asynchronous assertion
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync ;# asynchronous assertion

# CLOCK CROSSINGS
# Every crossing ends on the first stage of a two-flop synchronizer. The bound
# of 800 ps replaces the unrelated-clock check and keeps the bits of a Gray
# pointer within one cycle of each other, and hold has no meaning across it.

# Reorder heads over the even and the odd slots, channel to core (Gray)
foreach parity {even odd} {
    set head_source [get_cells -hierarchical u_response.head_${parity}_gray*]
    set head_first [get_cells -hierarchical u_reorder_read.u_head_${parity}_sync.stage_first*]
    set_max_delay 800 -ignore_clock_latency -from $head_source -to $head_first ;# Gray pointer
    set_false_path -hold -from $head_source -to $head_first ;# Gray pointer
}

# Request FIFO write pointer, core to channel (Gray)
set write_pointer_source [get_cells -hierarchical u_request_fifo.wptr_gray*]
set write_pointer_first [get_cells -hierarchical u_request_fifo.u_write_pointer_sync.stage_first*]
set_max_delay 800 -ignore_clock_latency -from $write_pointer_source -to $write_pointer_first ;# Gray pointer
set_false_path -hold -from $write_pointer_source -to $write_pointer_first ;# Gray pointer

# Request FIFO read pointer, channel to core (Gray)
set read_pointer_source [get_cells -hierarchical u_request_fifo.rptr_gray*]
set read_pointer_first [get_cells -hierarchical u_request_fifo.u_read_pointer_sync.stage_first*]
set_max_delay 800 -ignore_clock_latency -from $read_pointer_source -to $read_pointer_first ;# Gray pointer
set_false_path -hold -from $read_pointer_source -to $read_pointer_first ;# Gray pointer

# Flush request, core to channel
set flush_request_source [get_cells -hierarchical u_flush.flush_request*]
set flush_request_first [get_cells -hierarchical u_flush.u_request_sync.stage_first*]
set_max_delay 800 -ignore_clock_latency -from $flush_request_source -to $flush_request_first ;# single-bit synchronizer
set_false_path -hold -from $flush_request_source -to $flush_request_first ;# single-bit synchronizer

# Flush done, channel to core
set flushed_source [get_cells -hierarchical u_flush.channel_flushed*]
set flushed_first [get_cells -hierarchical u_flush.u_flushed_sync.stage_first*]
set_max_delay 800 -ignore_clock_latency -from $flushed_source -to $flushed_first ;# single-bit synchronizer
set_false_path -hold -from $flushed_source -to $flushed_first ;# single-bit synchronizer

# Channel up, from the channel reset synchronizer and its release stretch to
# the core side
set channel_up_source [concat $channel_reset_sync [get_cells release_count*]]
set channel_up_first [get_cells -hierarchical u_flush.u_channel_up_sync.stage_first*]
set_max_delay 800 -ignore_clock_latency -from $channel_up_source -to $channel_up_first ;# single-bit synchronizer
set_false_path -hold -from $channel_up_source -to $channel_up_first ;# single-bit synchronizer

# Request FIFO entries are written on core_clk and read on ch_clk only after
# the write pointer that shows them has passed two ch_clk flops, at least
# 1250 ps after the write. Bounding the data at 800 ps, like the pointer,
# keeps every word settled before the read side can select it.
set entry_source [get_cells -hierarchical u_request_fifo.entries*]
set entry_destination [get_cells -hierarchical {u_request_port.req_addr* u_request_port.req_tag*}]
set_max_delay 800 -ignore_clock_latency -from $entry_source -to $entry_destination ;# FIFO data, read after the pointer
set_false_path -hold -from $entry_source -to $entry_destination ;# FIFO data, read after the pointer
