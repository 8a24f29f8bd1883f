set project_root $::env(PROJECT_ROOT)
set handoff_dir $::env(HANDOFF_DIR)

source $project_root/flow/lib/settings.tcl

# KIT
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $::env(KIT_MACROS) {
    read_lef $platform_dir/lef/$macro.lef
}

# DELIVERED VIEWS
# The reader reports a bad line and goes on, so every message counts.
foreach level {wfe_chan wfe} {
    set lef $handoff_dir/$level/$level.lef
    set log $handoff_dir/logs/lef_$level.log
    log_begin $log
    set failed [catch {read_lef $lef} message]
    log_end
    set channel [open $log]
    set problems [lsearch -all -inline -regexp [split [read $channel] "\n"] {ERROR|WARNING}]
    close $channel
    if {$failed || [llength $problems]} {
        puts [join $problems "\n"]
        error "$lef: [expr {$failed ? $message : "[llength $problems] messages while reading"}]"
    }
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        error "$lef defines no macro $level"
    }
    puts [format "lef %s: %s %.3f x %.3f um, %d pins" [file tail $lef] $level \
        [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength [$master getMTerms]]]
}
