# CLOCKS
# At the top, the clock muxes send scan_clk into both clock pins.
create_clock -name scan_clk -period 10000 [get_ports {core_clk ch_clk}]

set_clock_uncertainty -setup 60 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
set_case_analysis 1 [get_ports scan_mode] ;# shift mode, synchronized resets held inactive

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
# The tester owns 40% of the scan period on each side of every port.
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

set data_inputs [get_ports {scan_en scan_in[*] rsp_* req_ready cmd_valid cmd_addr[*] cmd_beats[*] cmd_flush actw_* psum_credit}]
set_input_delay {*}$scan_edge -max 4000 $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs
set_output_delay {*}$scan_edge -max 4000 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]

# RESETS
set channel_reset_sync [get_cells -hierarchical u_channel_reset.stage_*]
set core_reset_sync [get_cells -hierarchical u_core_reset.stage_*]

set_input_delay {*}$scan_edge 0 [get_ports {ch_rst_n core_rst_n}]

# The reset inputs stay asynchronous in this mode, and only the wire into
# each two-flop synchronizer is bounded.
set_max_delay 800 -ignore_clock_latency -from [get_ports ch_rst_n] -to $channel_reset_sync
set_false_path -hold -from [get_ports ch_rst_n] -to $channel_reset_sync ;# asynchronous assertion
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync ;# asynchronous assertion

# CLOCK CROSSINGS
# Both clock pins take scan_clk here, but at the top the channel pin comes
# through its mux and a delay chain and the core pin through the core tree.
# The two paths part at the scan clock pin, so the top adds its own 5% of
# derate on some 400 to 650 ps of tree to whatever skew its chain leaves.
# Flat timing of the routed hierarchy missed hold by up to 46 ps with 60 ps
# of margin here (R9b), so every path between the two halves keeps 120 ps.
set core_to_channel_sources [get_cells -hierarchical {u_request_fifo.wptr_gray* u_flush.flush_request* u_request_fifo.entries*}]
set core_to_channel_ends [get_cells -hierarchical {u_request_fifo.u_write_pointer_sync.stage_first* u_flush.u_request_sync.stage_first* u_request_port.req_addr* u_request_port.req_tag*}]
set channel_to_core_sources [get_cells -hierarchical {u_response.head_even_gray* u_response.head_odd_gray* u_request_fifo.rptr_gray* u_flush.channel_flushed* release_count*}]
set channel_to_core_ends [get_cells -hierarchical {u_reorder_read.u_head_even_sync.stage_first* u_reorder_read.u_head_odd_sync.stage_first* u_request_fifo.u_read_pointer_sync.stage_first* u_flush.u_flushed_sync.stage_first* u_flush.u_channel_up_sync.stage_first*}]

set_min_delay 120 -from $core_to_channel_sources -to $core_to_channel_ends ;# top's pin balance in shift mode
set_min_delay 120 -from $channel_to_core_sources -to $channel_to_core_ends ;# top's pin balance in shift mode
