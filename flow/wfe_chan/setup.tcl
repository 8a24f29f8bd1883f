set top_module wfe_chan
set flow_dir $project_root/flow/wfe_chan
set func_sdc $project_root/constraints/wfe_chan/func.sdc

add_kit_macro fakeregfile_128x64
add_kit_macro fakeram7_64x256

# OUTLINE
# The outline is frozen at 113.94 x 84.78 um. Synthesis gives 1,813 um2 of
# standard cells at LANES = 32. Scan adds 13%, placement repair 3%, and the
# clock tree with about five hold buffers on each register-file write pin
# some 9% more, so the routed cells take about
# 2,270 um2. With 2,680 um2 of macros and 64 um2 of taps, 54% utilization
# asks for a core of 9,280 um2. 306 rows (82.62 um) by 2,070 sites
# (111.78 um) give 9,235 um2. The outline is flatter than the first estimate
# of 126 by 92 um because the SRAM stands beside the register files, not
# above them.
# The floorplan rule check holds placed cells, taps and macros to the
# planned 54% with two points for the clock tree and hold buffers still to come.
set core_utilization 54
set utilization_margin 2
set core_rows 306
set core_sites 2070
set core_margin 1.08

# ROUTING
set max_signal_layer M6
set pin_layer_vertical M5
set pin_layer_horizontal M4

# PLACEMENT
set place_density 0.62

# SCAN
# Chain 0 carries the channel-clock flops and chain 1 the core-clock flops.
# A chain never ends on the first stage of a synchronizer.
set scan_chains {
    {ch_clk scan_in[0] scan_out[0]}
    {core_clk scan_in[1] scan_out[1]}
}
set scan_enable_port scan_en
set synchronizer_first_stage {*.stage_first*}

# TIMING SCENES
set timing_corners {slow fast}
set timing_modes [list func $func_sdc shift $project_root/constraints/wfe_chan/shift.sdc]

# CLOCK TREE
# Half the 80 ps that ch_clk may spread, which leaves the rest to routing.
set clock_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40

# A macro clock pin loads 25 fF, on which a BUFx4f took 70 ps and put the
# register files 40 ps behind their registers.
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_offset 2.5

# Sign-off has read hold at FF 2 to 4 ps under the flow's own figure.
set hold_margin 10

# DETAILED ROUTING
set pin_guard_layer M5
set pin_guard_width 0.012

# FILL
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# FINAL VIEWS
set physical_cells {TAPCELL_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
set image_width 1000
