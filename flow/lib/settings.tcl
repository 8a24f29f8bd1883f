# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

set extraction_rules $platform_dir/rcx_patterns.rules

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set manufacturing_grid 0.001

# CORNERS
# Liberty names tag the corner by process: SS 0.63 V 100 C, FF 0.77 V 0 C, TT 0.70 V 25 C.
set corner_tags {slow SS fast FF typical TT}

# A level whose constraints give a value for each corner times each mode at
# each corner as a mode of its own (read_modes).
set corner_modes 0

# Flops and clock gates are LVT only, so SLVT brings no SEQ library.
set lvt_groups {SEQ INVBUF AO OA SIMPLE}
set slvt_groups {INVBUF AO OA SIMPLE}

# CELLS
set dont_use_cells {DFFHQx4_ASAP7_75t_*}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
set hold_buffer BUFx2_ASAP7_75t_L

# SCAN
# Every SDFH has only QN, like the DFFHQN it replaces, so chains invert at each stage.
set scan_flop_map {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_flop_pattern SDFH*

# ROUTING
set min_signal_layer M2
set min_clock_layer M4

# PLACEMENT
set macro_halo 2.0
