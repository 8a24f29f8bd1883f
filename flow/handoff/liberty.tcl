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
