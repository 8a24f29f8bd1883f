source $::env(PROJECT_ROOT)/flow/lib/start.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set tag [dict get $corner_tags $corner]

read_libraries $corner
read_db $::env(HANDOFF_DB)

# TIMING
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# MODEL
write_timing_model -library_name ${top_module}_${mode}_$tag $::env(HANDOFF_LIBERTY)

# CLOCK ARRIVALS
# Beside the functional model, as beside the views that the top was built
# with: the mean rising arrival past each clock pin at the registers, in ps,
# from which the top's constraints count the channel budgets. The shift
# model takes a copy, since the tree past each pin is the same in both modes.
if {$mode eq "func"} {
    set arrivals [open [file rootname $::env(HANDOFF_LIBERTY)].arrivals w]
    puts $arrivals "# Written by flow/handoff/liberty.tcl from the final layout, $mode mode, $corner corner:"
    puts $arrivals "# mean rising arrival past the clock pin at the registers, ps."
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        puts $arrivals [format "%s %.1f" $clock [mean_clock_arrival $clock]]
    }
    close $arrivals
}
