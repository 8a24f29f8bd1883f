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

set data_inputs [get_ports -filter "direction == input" {pc* act_* res_* axil_* scan_en scan_in[*]}]
set_input_delay {*}$scan_edge -max 4000 $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs
set_output_delay {*}$scan_edge -max 4000 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]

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
