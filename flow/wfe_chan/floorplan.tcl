source $::env(PROJECT_ROOT)/flow/lib/start.tcl

read_libraries slow
read_verilog $build_dir/synth.v
link_design $top_module

# OUTLINE
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

source $flow_dir/macros.tcl
source $flow_dir/scan_swap.tcl

# The swap rebuilds the flops, so the constraints are read after it to keep
# the exceptions on them.
read_constraints $func_sdc

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pins.tcl
source $flow_dir/power.tcl

check_macro_placement
check_supply_pins
save_stage 1_floorplan
