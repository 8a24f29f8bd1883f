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

# CLOCK ARRIVALS
# The top counts its channel budgets from the mean arrival of the channel
# clock at this level's registers, which the model hides. Each view gets the
# mean rising arrival past each clock pin, in ps, at its corner, as the
# constraints' helper measures it; with ideal clocks it is zero.
set arrivals [open $abstract_dir/${top_module}_$tag.arrivals w]
puts $arrivals "# Written by flow/wfe_chan/abstract.tcl from the $stage layout at the $corner corner:"
puts $arrivals "# mean rising arrival past the clock pin at the registers, ps."
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    puts $arrivals [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $arrivals

# The outline, pins and blockages are the same at every corner.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$top_module.lef
}
