source $::env(PROJECT_ROOT)/flow/lib/start.tcl
source $flow_dir/checks.tcl

read_corner_libraries $timing_corners
open_stage 4_route

# CONSTRAINTS
# The modes are timed once as placed before they are read with the built
# tree, as in routing.
# The shift mode's channel budgets take a number, measured as they are
# read, from the tree's arrivals, so the routed wires are extracted first.
read_modes $timing_modes $timing_corners
report_worst_slack -max
set_layout_rc
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/5_eco.spef
read_scene_parasitics $build_dir/5_eco.spef
set ::clock_tree_built 1
read_modes $timing_modes $timing_corners
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set report_dir $build_dir/reports/5_eco
file mkdir $report_dir

# Extracts the routed wires into every scene, writes the ten worst setup and
# hold paths of each scene, and returns the worst setup and hold slack.
proc time_routed {tag} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build_dir/5_eco.spef
    read_scene_parasitics $::build_dir/5_eco.spef
    set worst {}
    foreach scene [get_scenes] {
        set name [get_name $scene]
        set lines {}
        foreach side {max min} {
            set path_ends [lrange [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10 \
                -sort_by_slack] 0 9]
            if {[llength $path_ends]} {
                dict lappend worst $side [sta::time_sta_ui [[lindex $path_ends 0] slack]]
                with_output_to_variable text { sta::report_path_ends $path_ends }
                lappend lines $text
            }
        }
        set channel [open $::report_dir/${tag}_$name.txt w]
        puts $channel [join $lines "\n"]
        close $channel
    }
    return [list [tcl::mathfunc::min {*}[dict get $worst max]] [tcl::mathfunc::min {*}[dict get $worst min]]]
}

# Master, location, and each signal pin's net and shape, of every cell by name.
proc cell_inventory {} {
    set cells {}
    foreach instance [[ord::get_db_block] getInsts] {
        set pins {}
        foreach iterm [$instance getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set box [$iterm getBBox]
            dict set pins [[$iterm getMTerm] getName] \
                [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set cells [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation] $pins]
    }
    return $cells
}

# MARGINS
# Flat timing of both netlists reads partition-bound paths up to 10 ps worse
# than the partition's views, so setup is repaired to 20 ps. Hold keeps the
# routed repair's 10 ps, which covers the 4 to 6 ps that a partition's own
# hold loses in flat timing. A run can ask for other margins through
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN.
set eco_setup_margin 20
set eco_hold_margin $hold_margin
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}

# PORT BUFFERS
# Placement gives every port a buffer of its own, and a later repair can
# still take one away (R11: axil_araddr[2] and cfg_rst_n). Each input other
# than a clock pin must meet only buffers, and each output must be driven by
# one. A bare input gets a new buffer here; a bare output stops the stage.
set block [ord::get_db_block]
set port_buffer_cell BUFx2_ASAP7_75t_L
set clock_ports {}
foreach mode [get_modes] {
    set_mode [get_name $mode]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
}
set bare_inputs {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
        continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[$bterm getIoType] eq "INPUT"} {
        if {[lsearch -not -regexp $masters {^(BUF|HB)}] >= 0} {
            lappend bare_inputs [$bterm getName]
        }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        if {[llength $masters] != 1 || ![regexp {^(BUF|HB)} [lindex $masters 0]]} {
            error "eco: output [$bterm getName] is not driven by a buffer of its own ($masters)"
        }
    }
}
puts "eco ports: [llength $bare_inputs] inputs without a buffer of their own: $bare_inputs"

# TIMING BEFORE
lassign [time_routed before] setup_before hold_before
puts [format "eco margins: setup %.1f ps, hold %.1f ps" $eco_setup_margin $eco_hold_margin]

# STATIC NETS
# The case on the static ports hides their trees' slew from the timer, so
# their violators are listed with the case lifted.
set static_before [static_net_violators [get_ports $static_ports]]
puts "eco static nets: [llength $static_before] violators"
if {[llength $static_before]} {
    puts [join $static_before "\n"]
}

if {$setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin && ![llength $bare_inputs]
        && ![llength $static_before]} {
    save_stage 5_eco
    report_scene_timing 5_eco
    puts [format "eco: nothing under the margins (setup %.1f ps, hold %.1f ps), 5_eco is 4_route unchanged" \
        $setup_before $hold_before]
    exit
}

# REPAIR
# Fill goes first, so that new cells find room beside their nets.
remove_fillers
set cells_before [cell_inventory]
global_route -start_incremental
foreach port_name $bare_inputs {
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports $port_name]] \
        -buffer_name port_buffer -net_name port_net
}
if {[llength $static_before]} {
    static_net_violators [get_ports $static_ports] 1
}
if {![run_hook eco_repair]} {
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
}

# PLACEMENT
# Every cell that the repair left as it was is locked, so that legalizing
# moves only the new and resized cells.
set locked {}
foreach instance [[ord::get_db_block] getInsts] {
    set name [$instance getName]
    if {[$instance getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [lrange [dict get $cells_before $name] 0 1] eq [list [[$instance getMaster] getName] [$instance getLocation]]} {
        $instance setPlacementStatus LOCKED
        lappend locked $instance
    }
}
detailed_placement
foreach instance $locked {
    $instance setPlacementStatus PLACED
}
set cells_after [cell_inventory]

# CHANGES
# A net is touched where a pin joins or leaves it, or where one of its pins
# moves or takes another shape. A cell that only changes its threshold
# voltage keeps its pins, so its nets keep their wires.
set added {}
set resized {}
set moved {}
set removed {}
set touched {}
dict for {name cell} $cells_after {
    lassign $cell master location pins
    set old_pins {}
    if {![dict exists $cells_before $name]} {
        lappend added $name
    } else {
        lassign [dict get $cells_before $name] old_master old_location old_pins
        if {$master ne $old_master} {
            lappend resized $name
        } elseif {$location ne $old_location} {
            lappend moved $name
        }
    }
    dict for {term pin} $pins {
        if {![dict exists $old_pins $term]} {
            dict set touched [lindex $pin 0] 1
        } elseif {[dict get $old_pins $term] ne $pin} {
            dict set touched [lindex $pin 0] 1
            dict set touched [lindex [dict get $old_pins $term] 0] 1
        }
    }
    dict for {term pin} $old_pins {
        if {![dict exists $pins $term]} {
            dict set touched [lindex $pin 0] 1
        }
    }
}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed $name
        dict for {term pin} [lindex $cell 2] {
            dict set touched [lindex $pin 0] 1
        }
    }
}
puts "eco cells: [llength $added] added, [llength $resized] resized, [llength $moved] moved,\
    [llength $removed] removed"

# TOUCHED NETS
set block [ord::get_db_block]
set unwired 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "eco nets: [dict size $touched] touched, $unwired of them still wired and now unwired"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $max_signal_layer -verbose 1
check_router_markers_off_notch $report_dir/drc.rpt
drt::check_drc -output_file $report_dir/drc_checked.rpt
check_router_markers_off_notch $report_dir/drc_checked.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supply_pins
save_stage 5_eco

# TIMING AFTER
lassign [time_routed after] setup_after hold_after
report_scene_timing 5_eco
puts [format "eco: setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, %d cells added, %d resized, %d port buffers, %d static-net violators" \
    $setup_before $setup_after $hold_before $hold_after [llength $added] [llength $resized] [llength $bare_inputs] \
    [llength $static_before]]
