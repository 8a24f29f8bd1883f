source $::env(PROJECT_ROOT)/flow/lib/start.tcl
source $flow_dir/clocks.tcl

read_corner_libraries $timing_corners
open_stage 5_eco

# FINAL VIEWS
# Written before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells $physical_cells $build_dir/final.v

# PARASITICS
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef

# The modes are timed once as placed before they are read with the built
# tree, as in routing, and the extracted wires are read before that, since
# the shift mode's channel budgets take a number measured as they are read.
read_modes $timing_modes $timing_corners
report_worst_slack -max
read_scene_parasitics $build_dir/final.spef
set ::clock_tree_built 1
read_modes $timing_modes $timing_corners

# REPORTS AND CHECKS
report_clock_tree 5_final
report_clock_levels 5_final
report_stage_timing 5_final
report_scene_timing 5_final
report_port_families 5_final $port_families
report_design_area
check_constraint_coverage
check_static_nets [get_ports $static_ports]
