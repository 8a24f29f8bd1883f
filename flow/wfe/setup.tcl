set top_module wfe
set flow_dir $project_root/flow/wfe
set func_sdc $::env(WFE_SDC)

add_kit_macro fakeram7_256x34

# PARTITION VIEWS
set partition_master wfe_chan
set partition_views $project_root/build/wfe_chan/abstract
lappend macro_lefs $partition_views/$partition_master.lef
foreach corner [dict keys $corner_tags] {
    dict lappend macro_libs $corner $partition_views/${partition_master}_[dict get $corner_tags $corner].lib
}

# OUTLINE
# The die is frozen at 992.088 x 258.12 um. The partitions stand in one row
# with plain channels of 10 um and 5 um at each end, 4 um below them and a
# 40 um strip above, and a partition that no longer fits stops the floorplan.
set partition_channel 10.0
set partition_end_gap 5.0
set partition_south_gap 4.0
set strip_height 40.0
set core_margin 1.08
set die_size {992.088 258.12}

# Partitions keep 2 um of the rows clear at their sides and 1 um above and
# below. With 2 um below, the row cutter dropped the three rows left in the
# south band, where the channel clocks' scan muxes stand.
set partition_halo_y 1.0

# MERGE BANKS
# The banks stand 30 um west of the notch, which leaves room for the merge
# pipeline and the stream registers between them and the stream pins. A band
# of 5 um beside their pins is kept for about five hold buffers an input.
set merge_bank_master fakeram7_256x34
set merge_bank_gap 30.0
set merge_bank_pin_band 5.0

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_length 0.4
set pin_pitch 0.384
set clock_pin_gap 2.0
set edge_margin 2.0

# POWER
# Bumps sit on a 40 um checkerboard, VDD and VSS alternating, so each rail
# has one bump per 3,200 um2. M9 straps repeat every 6 um for each rail, so a
# 16 um pad always covers two or three straps of its own rail.
set bump_pitch 40.0
set bump_pad 16.0
set bump_points 3

# Most of the partitions' drop is spread in the M8 and M9 mesh between the
# bumps, and neither layer carries signals, so both straps are 2 um wide, the
# widest the rules allow, at the 1 um spacing that wide metal needs. With
# 1.6 um straps every 8 um the trial read 2.14% on VDD at u_chan3, and with
# these 1.54% there and 1.73% on VSS at u_chan4.
set mesh_pitch 6.0
set mesh_width 2.0

# Sign-off feeds each partition's current into the middle of each of its M6
# supply pins, and from there it runs along the pin to the nearest M7 strap.
# M7 straps every 2.7 um for each rail keep that path short. At 10.8 um the
# partitions' supply dropped 3.8%.
set strap_pitch 2.7
set strap_width 0.544

# M5 straps at the partition's own pitch carry the rails' current, which is
# densest in the strip's repeaters. M6 straps, which cross the strip's buses,
# stand twice as far apart.
set rail_strap_pitch 5.4
set bus_strap_pitch 10.8

# Drop estimate after placement: each partition at 3 W/mm2 over its planned
# 126 x 92 um, at the slow corner's supply.
set partition_power 0.035
set supply_voltage 0.63

# ROUTING
set max_signal_layer M7

# PLACEMENT
set place_density 0.55

# SCAN
# Chains 16 and 17 hold the top's own core-clock and cfg-clock flops. The
# partitions' chains pass through the top on wires alone.
set scan_chains {
    {core_clk scan_in[16] scan_out[16]}
    {cfg_clk scan_in[17] scan_out[17]}
}
set scan_enable_port scan_en
set scan_clock_port scan_clk
set synchronizer_first_stage {*.stage_first*}

# TIMING SCENES
# The channel budgets count from the partitions' registers, whose clock
# arrival past the partition pin differs between corners, so each mode is
# timed at each corner as a mode of its own (func_slow, func_fast, shift_slow
# and shift_fast), with that corner's arrival.
set timing_corners {slow fast}
set timing_modes [list func $func_sdc shift $project_root/constraints/wfe/shift.sdc]
set corner_modes 1

# CLOCK TREE
# The core clock trunk runs along the strip on M6 and M7, so the tree is
# estimated with M6's resistance.
set clock_layer M6
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40

# cfg_clk's tree is delayed to core_clk's by a chain of the tree's own
# smallest buffer, which scales with the tree between corners.
set clock_balance_buffer BUFx4f_ASAP7_75t_L

# Each partition was closed with a four-times buffer on its clock pins. The
# channel clock muxes are logic gates that drove the partition's own clock
# wire slowly, 70 ps later inside the partition than its abstract view gave,
# so a clock buffer beside each partition pin takes over that wire.
set channel_clock_driver BUFx8_ASAP7_75t_L

# The merge banks' clock pins hang on the register tree, as in the partition.
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_offset 2.5

# Every response input needs a hold cell or two at FF: in func mode its
# minimum counts from the partition's clock pin, while the partition's own
# insertion lies between that pin and the capturing registers, and in shift
# mode the pin sits at the end of the long scan clock path, whose early and
# late arrivals the derates set some 50 ps apart, with no credit for the path
# that the capturing registers share (Timing plan, Channel reference). That
# is more new buffers than the repair's default share.
set hold_margin 10
set hold_buffer_percent 60

# STATIC PORTS
# scan_mode is held by case analysis in every mode, so its tree's slew is
# repaired and checked with that case lifted (R17: an HB1 drove 380 ps at SS
# into u_chan3's pin, which the timer had not seen).
set static_ports {scan_mode}

# PORT FAMILIES
# The stage reports give each family's worst setup and hold.
set port_families {
    pcN_rsp_*       input  pc*_rsp_*
    pcN_req_ready   input  pc*_req_ready
    pcN_req_*       output pc*_req_*
    act_*           input  act_*
    res_ready       input  res_ready
    axil_*          input  axil_*
}

# FILL
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# FINAL VIEWS
set physical_cells {TAPCELL_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
