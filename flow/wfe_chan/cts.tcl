source $::env(PROJECT_ROOT)/flow/lib/start.tcl

read_corner_libraries $timing_corners
open_stage 2_place
read_modes $timing_modes $timing_corners
set_layout_rc
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# CLOCK TREE
# One tree for each port. In shift mode scan_clk runs on the same nets.
set macro_clocks [detach_macro_clocks]
if {![run_hook clock_tree]} {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
}
attach_macro_clocks $macro_clocks $macro_clock_buffer $macro_clock_offset

# PROPAGATED CLOCKS
# The port budgets count from the mean register arrival once the tree
# stands, so both modes are read again.
set ::clock_tree_built 1
read_modes $timing_modes $timing_corners
estimate_parasitics -placement
report_clock_tree 3_cts

# REPAIR
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
global_connect

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS AND CHECKS
estimate_parasitics -placement
report_clock_tree 3_cts
report_stage_timing 3_cts
report_scene_timing 3_cts
check_constraint_coverage
check_macro_placement
check_supply_pins
save_stage 3_cts
