# The flow's synthesis script runs unchanged, and its one synthesize call also
# writes the inner stages, which guide the proof without changing the netlist.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::env(SYNTH_STAGES)
}

source [file join [file dirname [info script]] .. synth.tcl]
