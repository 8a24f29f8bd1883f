source $::env(PROJECT_ROOT)/flow/lib/start.tcl

read_corner_libraries $timing_corners
open_stage 4_route

# FINAL VIEWS
# Written before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells $physical_cells $build_dir/final.v

# PARASITICS
# The kit has one set of extraction rules, so every scene reads the same SPEF.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef

set ::clock_tree_built 1
read_modes $timing_modes $timing_corners
read_scene_parasitics $build_dir/final.spef

# REPORTS AND CHECKS
report_clock_tree 5_final
report_stage_timing 5_final
report_scene_timing 5_final
report_design_area
check_constraint_coverage
