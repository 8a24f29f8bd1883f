source $::env(PROJECT_ROOT)/flow/lib/start.tcl

read_libraries slow
open_stage 1_floorplan
read_constraints $func_sdc
set_layout_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# FIRST PLACEMENT
global_placement -density $place_density

source $flow_dir/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR
# The register files' write masks are tied high. One tie cell beside each
# pin is smaller than the buffer tree that repair would hang on one cell.
repair_tie_fanout -separation 0.5 [join $tie_high_cell /]
repair_tie_fanout -separation 0.5 [join $tie_low_cell /]

# Every port gets a buffer of its own beside its pin, so that no port meets
# logic directly. The last flop of a scan chain also feeds its own logic.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS AND CHECKS
estimate_parasitics -placement
report_stage_timing 2_place
check_constraint_coverage
check_enable_tree $scan_enable_port
check_macro_placement
check_supply_pins
save_stage 2_place
