source $::env(PROJECT_ROOT)/flow/lib/start.tcl

read_libraries slow
open_stage 1_floorplan
read_constraints $func_sdc
set_layout_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# FIRST PLACEMENT
global_placement -density $place_density

# FAR PARTITION STAGES
# Each stage register stands in the strip right above the partition pin that
# it drives or samples, in rows kept apart by one free row for its enable
# logic and buffers. The stages are fixed for timing-driven placement, which
# would otherwise pull them back towards the scheduler, and only legalized
# after repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far_stage_rows 8
set far_stage_column [expr {round(1.62 * $dbu)}]
set far_stage_flops {}
foreach partition {4 5 6 7} {
    set chan [$block findInst u_chan$partition]
    set chan_box [$chan getBBox]
    set prefix u_far_stage$partition.
    set targets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string first $prefix $name] != 0 || ![regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
            continue
        }
        regsub {\$.*$} [string map {\\ {}} [string range $name [string length $prefix] end]] {} register
        regsub {_out(\[|$)} $register {\1} pin_name
        set iterm [$chan findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "far stage: $name has no partition pin $pin_name on u_chan$partition"
        }
        set pin_box [$iterm getBBox]
        lappend targets [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $inst]
    }
    if {[llength $targets] == 0} {
        error "far stage: no registers of u_far_stage$partition found"
    }

    # Rows above the partition's halo, every other one
    set first_y [expr {[$chan_box yMax] + round(($partition_halo_y + $row_height) * $dbu)}]
    set stage_rows {}
    foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
        set row_box [$row getBBox]
        if {[$row_box yMin] >= $first_y && [$row_box xMin] <= [$chan_box xMin] && [$row_box xMax] >= [$chan_box xMax]} {
            lappend stage_rows $row
        }
    }
    set used_rows {}
    for {set index 0} {$index < 2 * $far_stage_rows && $index < [llength $stage_rows]} {incr index 2} {
        lappend used_rows [lindex $stage_rows $index]
    }
    if {[llength $used_rows] < $far_stage_rows} {
        error "far stage: only [llength $used_rows] rows above u_chan$partition"
    }

    # Columns in pin order, each as near its registers' pins as the last allows
    set targets [lsort -integer -index 0 $targets]
    set site [expr {round($site_width * $dbu)}]
    set column_x [$chan_box xMin]
    for {set start 0} {$start < [llength $targets]} {incr start $far_stage_rows} {
        set column [lrange $targets $start [expr {$start + $far_stage_rows - 1}]]
        set sum 0
        foreach target $column {
            incr sum [lindex $target 0]
        }
        set wanted [expr {$sum / [llength $column] - $far_stage_column / 2}]
        set column_x [expr {max($column_x, $wanted)}]
        set row_index 0
        foreach target $column {
            set inst [lindex $target 1]
            set row [lindex $used_rows $row_index]
            set origin_x [[$row getBBox] xMin]
            set x [expr {$origin_x + (($column_x - $origin_x) / $site) * $site}]
            $inst setOrient [$row getOrient]
            $inst setLocation $x [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            lappend far_stage_flops $inst
            incr row_index
        }
        incr column_x $far_stage_column
    }
    puts [format "far stage: %d registers of u_far_stage%d placed above u_chan%d, x %.2f to %.2f um" \
        [llength $targets] $partition $partition [expr {double([$chan_box xMin]) / $dbu}] \
        [expr {double($column_x) / $dbu}]]
}

# SCAN CHAINS
# Stitched by location in bands of 20 rows, before timing moves the flops.
stitch_scan_chains $scan_chains $synchronizer_first_stage [expr {20 * $row_height}]

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR
# Every port gets a buffer of its own beside its pin, so that no port meets
# logic directly. Ports under case analysis keep their plain nets.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect

# LEGALIZATION
foreach inst $far_stage_flops {
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# REPORTS AND CHECKS
estimate_parasitics -placement
report_stage_timing 2_place
check_constraint_coverage
check_enable_tree $scan_enable_port
check_macro_placement
check_supply_pins

# DROP ESTIMATE
# The top cannot see the partitions' cells, so each partition draws its
# planned power at its M6 pins. The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        set_pdnsim_inst_power -inst [$inst getName] -power $partition_power
    }
}
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name
    analyze_power_grid -net $net_name -vsrc $build_dir/bumps_$net_name.csv \
        -voltage_file $build_dir/reports/2_place/voltage_$net_name.csv
}

save_stage 2_place
