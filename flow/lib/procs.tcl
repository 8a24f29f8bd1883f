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

# Each corner becomes a scene of the first mode read. Later modes get scenes
# of their own from define_mode_scenes, before their constraints are read.
# With corner_modes set, the libraries are read without corners and every
# mode is read once for each corner instead, as a mode of its own.
proc read_corner_libraries {corners} {
    if {!$::corner_modes} {
        define_corners {*}$corners
    }
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    foreach corner $corners {
        foreach liberty [corner_liberty $corner] {
            if {$::corner_modes} {
                read_liberty $liberty
            } else {
                read_liberty -corner $corner $liberty
            }
        }
    }
}

proc define_mode_scenes {mode corners} {
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_liberty $corner]
    }
}

# The timing mode and scene of one mode of the constraints at one corner.
proc corner_mode {mode corner} {
    return [expr {$::corner_modes ? "${mode}_$corner" : $mode}]
}

proc corner_scene {mode corner} {
    if {$::corner_modes || $mode ne [lindex $::timing_modes 0]} {
        return ${mode}_$corner
    }
    return $corner
}

# The first mode takes the scenes of the corners, and every later mode gets
# its own. With corner_modes, each mode and corner is a mode with one scene of
# the same name, and while its constraints are read ::constraint_corner holds
# the corner's library tag and ::constraint_scene the scene's name, so that a
# value that differs between corners can be given or measured for each. Once the tree is built, every clock is propagated.
proc read_modes {modes corners} {
    if {$::corner_modes} {
        foreach {mode sdc} $modes {
            foreach corner $corners {
                set name [corner_mode $mode $corner]
                if {$name ni [lmap scene [get_scenes] {get_name $scene}]} {
                    set_mode $name
                    define_scene $name -mode $name -liberty [corner_liberty $corner]
                }
                set ::constraint_corner [dict get $::corner_tags $corner]
                set ::constraint_scene $name
                set failed [catch {read_constraints $sdc $name} message]
                unset ::constraint_corner ::constraint_scene
                if {$failed} {
                    error $message
                }
            }
        }
    } else {
        set first 1
        foreach {mode sdc} $modes {
            set known [lmap scene [get_scenes] {get_name $scene}]
            if {!$first && "${mode}_[lindex $corners 0]" ni $known} {
                define_mode_scenes $mode $corners
            }
            read_constraints $sdc $mode
            set first 0
        }
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach mode [get_modes] {
            set_mode [get_name $mode]
            set_propagated_clock [all_clocks]
        }
    }
}

# HOOKS
# A step that the layout tool runs better with commands of its own is taken
# from the folder that LAYOUT_HOOKS names. The hook runs at global level with
# the stage's variables. Without one the caller runs plain OpenROAD commands.
proc run_hook {name} {
    if {![info exists ::env(LAYOUT_HOOKS)]} {
        return 0
    }
    set hook [file join $::env(LAYOUT_HOOKS) $name.tcl]
    if {![file exists $hook]} {
        return 0
    }
    puts "hook $name: $hook"
    uplevel #0 [list source $hook]
    return 1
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
proc read_constraints {sdc {mode ""}} {
    set log $::build_dir/[file rootname [file tail $sdc]].read.log
    set mode_option [expr {$mode eq "" ? {} : [list -mode $mode]}]
    log_begin $log
    set failed [catch {read_sdc {*}$mode_option $sdc} message]
    log_end
    if {$failed} {
        error "constraints $sdc: $message"
    }
    set channel [open $log]
    set warnings [lsearch -all -inline [split [read $channel] "\n"] {*WARNING*}]
    close $channel
    # With several scenes a mode names its first one on every command, which
    # says nothing about the constraints.
    set warnings [lsearch -all -inline -not $warnings {*STA-1556*}]
    if {[llength $warnings]} {
        puts [join $warnings "\n"]
        error "constraints $sdc: [llength $warnings] warnings while reading"
    }
}

# Every scene reads the file under its own name. A scene that is left out
# keeps no wires at all, and its hold reads far too short.
proc read_scene_parasitics {spef} {
    foreach scene [get_scenes] {
        read_spef -corner [get_name $scene] $spef
    }
}

# ROUTING
# An obstruction on one layer over the column of each macro's signal pins,
# reaching the given width past it on either side.
proc block_macro_pin_columns {layer_name width} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set reach [expr {round($width * [$block getDbUnitsPerMicron])}]
    foreach instance [$block getInsts] {
        if {![[$instance getMaster] isBlock]} continue
        set boxes {}
        foreach iterm [$instance getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
        set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
        set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
        set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
        odb::dbObstruction_create $block $layer [expr {$x0 - $reach}] $y0 [expr {$x1 + $reach}] $y1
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

# Worst setup and hold of each port family, from its inputs and to its
# outputs, in each scene of the modes that constrain it. A family is a name,
# a direction and a port pattern; a family that matches no port stops the
# report.
proc report_port_families {name families} {
    set report $::build_dir/reports/$name
    file mkdir $report
    set lines [list [format "%-18s %-12s %10s %10s" family scene setup hold]]
    foreach {family direction pattern} $families {
        set ports [get_ports -quiet -filter "direction == $direction" $pattern]
        if {![llength $ports]} {
            error "port family $family matches no $direction"
        }
        set side_option [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach scene [get_scenes] {
            set row [list $family [get_name $scene]]
            foreach side {max min} {
                set worst [find_timing_paths $side_option $ports -path_delay $side -scenes $scene -sort_by_slack]
                lappend row [expr {[llength $worst] ? [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]] : "-"}]
            }
            lappend lines [format "%-18s %-12s %10s %10s" {*}$row]
        }
    }
    set channel [open $report/port_families.txt w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}

# Worst and total negative slack, setup and hold, for each scene of each mode.
proc report_scene_timing {name} {
    set report $::build_dir/reports/$name
    file mkdir $report
    set lines [list [format "%-12s %12s %12s %12s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]]
    foreach scene [get_scenes] {
        set row [list [get_name $scene]]
        foreach side {max min} {
            set worst [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
            lappend row [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]
            set total 0.0
            foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0] {
                set total [expr {$total + [sta::time_sta_ui [$path_end slack]]}]
            }
            lappend row $total
        }
        lappend lines [format "%-12s %12.1f %12.1f %12.1f %12.1f" {*}$row]
    }
    set channel [open $report/scenes.txt w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}
