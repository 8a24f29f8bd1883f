source $::env(PROJECT_ROOT)/flow/lib/start.tcl

read_libraries slow
open_stage 1_floorplan
read_constraints $func_sdc
set_layout_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
# Stitched by location in bands of 20 rows, before timing moves the flops.
stitch_scan_chains $scan_chains $synchronizer_first_stage [expr {20 * $row_height}]

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR
# Every port gets a buffer of its own beside its pin, so that no port meets
# logic directly. Ports under case analysis keep their plain nets.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS AND CHECKS
estimate_parasitics -placement
report_stage_timing 2_place
check_constraint_coverage
check_enable_tree $scan_enable_port
check_macro_placement
check_supply_pins

# DROP ESTIMATE
# The top cannot see the partitions' cells, so each partition draws its
# planned power at its M6 pins. The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
    }
}
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
    analyze_power_grid -net $net_name -vsrc $build_dir/bumps_$net_name.csv \
        -voltage_file $build_dir/reports/2_place/voltage_$net_name.csv
}

save_stage 2_place
