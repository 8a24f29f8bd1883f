# LIBRARIES
proc corner_liberty {corner} {
    set tag [dict get $::corner_tags $corner]
    set files {}
    foreach group $::lvt_groups {
        lappend files {*}[glob $::lib_dir/asap7sc7p5t_${group}_LVT_${tag}_nldm_*.lib*]
    }
    foreach group $::slvt_groups {
        lappend files {*}[glob $::lib_dir/asap7sc7p5t_${group}_SLVT_${tag}_nldm_*.lib*]
    }
    if {[dict exists $::macro_libs $corner]} {
        lappend files {*}[dict get $::macro_libs $corner]
    }
    return $files
}

# A kit macro has a single typical view, which stands in at every corner.
proc add_kit_macro {master} {
    lappend ::macro_lefs $::platform_dir/lef/$master.lef
    foreach corner [dict keys $::corner_tags] {
        dict lappend ::macro_libs $corner $::lib_dir/$master.lib
    }
}

proc read_libraries {corner} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    foreach lef $::macro_lefs {
        read_lef $lef
    }
    foreach liberty [corner_liberty $corner] {
        read_liberty $liberty
    }
}

# STAGES
proc stage_file {name extension} {
    return $::build_dir/$name.$extension
}

proc open_stage {name} {
    read_db [stage_file $name odb]
}

# The DEF goes beside the database because OpenROAD cannot read the other
# tool's database.
proc save_stage {name} {
    write_db [stage_file $name odb]
    write_def [stage_file $name def]
}

# CONSTRAINTS
# Every warning while the file is read is an error: an object query that
# matches nothing, or an exception that covers no path, is caught here.
proc read_constraints {sdc} {
    set log $::build_dir/[file rootname [file tail $sdc]].read.log
    log_begin $log
    set failed [catch {read_sdc $sdc} message]
    log_end
    if {$failed} {
        error "constraints $sdc: $message"
    }
    set channel [open $log]
    set warnings [lsearch -all -inline [split [read $channel] "\n"] {*WARNING*}]
    close $channel
    if {[llength $warnings]} {
        puts [join $warnings "\n"]
        error "constraints $sdc: [llength $warnings] warnings while reading"
    }
}

proc set_layout_rc {} {
    source $::platform_dir/setRC.tcl
}

# REPORTS
proc report_path_summary {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        set instance [$pin instance]
        if {$instance ne "NULL"} {
            lappend cells [get_full_name $instance]
        }
    }
    set levels [expr {[llength [lsort -unique $cells]] - 2}]
    set slack [format %.1f [sta::time_sta_ui [$path_end slack]]]
    return [format "%-10s %8s ps %3d levels  %s -> %s" [$path_end path_group] $slack $levels \
        [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}

# Worst and total negative setup slack for each path group, from one path
# per failing endpoint.
proc slack_by_group {} {
    set worst {}
    set total {}
    set failing {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1] {
        dict set worst [$path_end path_group] [sta::time_sta_ui [$path_end slack]]
        dict set total [$path_end path_group] 0.0
        dict set failing [$path_end path_group] 0
    }
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set group [$path_end path_group]
        dict set total $group [expr {[dict get $total $group] + [sta::time_sta_ui [$path_end slack]]}]
        dict incr failing $group
    }
    set rows {}
    dict for {group slack} $worst {
        lappend rows [list $group $slack [dict get $total $group] [dict get $failing $group]]
    }
    return $rows
}

proc report_stage_timing {name} {
    set report $::build_dir/reports/$name
    file mkdir $report

    set lines [list [format "%-14s %10s %12s %8s" group "WNS (ps)" "TNS (ps)" failing]]
    foreach row [slack_by_group] {
        lassign $row group slack total count
        lappend lines [format "%-14s %10.1f %12.1f %8d" $group $slack $total $count]
    }
    lappend lines "" [format "hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
        lappend lines [report_path_summary $path_end]
    }
    set channel [open $report/summary.txt w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]

    report_worst_slack -max > $report/worst_slack.txt
    report_worst_slack -min >> $report/worst_slack.txt
    report_tns > $report/tns.txt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report/setup_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical.txt
    check_setup -verbose > $report/check_setup.txt
}
