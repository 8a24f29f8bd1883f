source $::env(PROJECT_ROOT)/flow/lib/start.tcl

set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set abstract_dir $build_dir/abstract

read_libraries $corner
open_stage $stage

# PARASITICS
# The routed views take the extracted wires and the built tree, the placed
# views the placement estimates with ideal clocks.
if {$stage eq "final"} {
    read_spef $build_dir/final.spef
    set ::clock_tree_built 1
    read_constraints $abstract_dir/$top_module.sdc
    set_propagated_clock [all_clocks]
} else {
    read_constraints $abstract_dir/$top_module.sdc
    set_layout_rc
    estimate_parasitics -placement
}

set tag [dict get $corner_tags $corner]
write_timing_model -library_name ${top_module}_$tag $abstract_dir/${top_module}_$tag.lib

# The outline, pins and blockages are the same at every corner.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$top_module.lef
}
