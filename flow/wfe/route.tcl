source $::env(PROJECT_ROOT)/flow/lib/start.tcl
source $flow_dir/checks.tcl

read_corner_libraries $timing_corners
open_stage 3_cts

# CONSTRAINTS
# The first timing update of a session notes what the partitions' models
# cannot show, and the constraint reader fails on any such note. The modes
# are therefore read and timed once as placed, and then read again with the
# built tree.
# The shift mode's channel budgets take a number, measured as they are
# read, from the tree's arrivals, so the placed wires are estimated first.
read_modes $timing_modes $timing_corners
report_worst_slack -max
set_layout_rc
estimate_parasitics -placement
set ::clock_tree_built 1
read_modes $timing_modes $timing_corners
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set report_dir $build_dir/reports/4_route
file mkdir $report_dir

# GLOBAL ROUTE
# Without -allow_congestion the route stops on any overflow.
global_route -guide_file $build_dir/4_route.guide -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_timing 4_route_global
report_port_families 4_route_global $port_families

# DETAILED ROUTE
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer -verbose 1
check_router_markers_off_notch $report_dir/drc.rpt

# ROUTED REPAIR
# On extracted wires, in both modes. The stage's layout hook, where there is
# one, repairs setup, hold and the slew and load limits in rounds, each
# routed and extracted again. Without it the commands below repair hold
# only, in one round.
if {![run_hook routed_repair]} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build_dir/4_route.spef
    read_scene_parasitics $build_dir/4_route.spef
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $report_dir/drc_repair.rpt -bottom_routing_layer $min_signal_layer \
        -top_routing_layer $max_signal_layer -verbose 1
}
drt::check_drc -output_file $report_dir/drc_repaired.rpt
check_router_markers_off_notch $report_dir/drc_repaired.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

check_supply_pins
save_stage 4_route
