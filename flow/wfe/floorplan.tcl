source $::env(PROJECT_ROOT)/flow/lib/start.tcl

read_libraries slow
read_verilog $build_dir/synth.v
link_design $top_module

# CLOCK MUXES
# Synthesis builds each scan clock mux as an OA222 with a consensus term,
# scan_clk or the functional clock, beside its two select terms. The select is
# static, so the term adds nothing, but it gives each clock a second arc into
# the output. Timing takes the faster arc for a launch and the slower for a
# capture, 67 ps apart at FF, and flat timing across the partitions failed on
# it. Both inputs of that term are tied high.
set block [ord::get_db_block]
set scan_net [[$block findBTerm $scan_clock_port] getNet]
set tie_master [[ord::get_db] findMaster [lindex $tie_high_cell 0]]
set clock_mux_count 0
foreach port [concat core_clk cfg_clk [lmap channel {0 1 2 3 4 5 6 7} {set port ch_clk$channel}]] {
    set clock_net [[$block findBTerm $port] getNet]
    set muxes {}
    foreach iterm [$clock_net getITerms] {
        set mux [$iterm getInst]
        if {[string match OA222* [[$mux getMaster] getName]] && $mux ni $muxes} {
            lappend muxes $mux
        }
    }
    set terms {}
    foreach mux $muxes {
        foreach term {A B C} {
            set nets [lmap pin {1 2} {[$mux findITerm $term$pin] getNet}]
            if {$scan_net in $nets && $clock_net in $nets} {
                lappend terms $mux $term
            }
        }
    }
    if {[llength $terms] != 2} {
        error "clock mux: no single OA222 with a consensus term of $port and $scan_clock_port"
    }
    lassign $terms mux term
    set tie [odb::dbInst_create $block $tie_master [$mux getName]_consensus_tie]
    set tie_net [odb::dbNet_create $block [$mux getName]_consensus_high]
    [$tie findITerm [lindex $tie_high_cell 1]] connect $tie_net
    foreach pin {1 2} {
        set input [$mux findITerm $term$pin]
        $input disconnect
        $input connect $tie_net
    }
    incr clock_mux_count
}
puts "clock muxes: consensus term tied high in $clock_mux_count"

# GRID
# Partition corners sit on a common multiple of the site width and the M3 and
# M5 pitches, so that the partitions' pins land on the top's tracks.
proc lcm {a b} {
    set x $a
    set y $b
    while {$y != 0} {
        lassign [list $y [expr {$x % $y}]] x y
    }
    return [expr {$a / $x * $b}]
}

proc snap_up {microns step} {
    set units [expr {round($microns * $::dbu)}]
    return [expr {(($units + $step - 1) / $step) * $step}]
}

proc microns {units} {
    return [expr {double($units) / $::dbu}]
}

set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set block_step $site_step
foreach layer {M3 M5} {
    set block_step [lcm $block_step [[$tech findLayer $layer] getPitchX]]
}

# OUTLINE
# The long leg holds the partitions in one row under the top strip. The short
# leg stands on its west quarter, and the rest above the long leg is the notch.
set partition [[ord::get_db] findMaster $partition_master]
set partition_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $partition} {
        incr partition_count
    }
}

set block_pitch [snap_up [expr {[microns [$partition getWidth]] + $partition_channel}] $block_step]
set first_x [snap_up $partition_end_gap $block_step]
set base_y [snap_up $partition_south_gap $row_step]
set row_end [expr {$first_x + ($partition_count - 1) * $block_pitch + [$partition getWidth]}]
set die_width [snap_up [expr {[microns $row_end] + $partition_end_gap}] [expr {4 * $site_step}]]
set leg_height [snap_up [expr {[microns [expr {$base_y + [$partition getHeight]}]] + $strip_height}] $row_step]

set frozen_width [expr {round([lindex $die_size 0] * $dbu)}]
set frozen_leg [expr {round([lindex $die_size 1] * $dbu) / 2}]
if {$die_width > $frozen_width || $leg_height > $frozen_leg} {
    error "outline: the partition row needs [microns $die_width] x [microns [expr {2 * $leg_height}]] um,\
        more than the frozen $die_size um"
}
set die_width $frozen_width
set leg_height $frozen_leg
set die_height [expr {2 * $leg_height}]
set notch_x [expr {$die_width / 4}]

puts [format "outline: %d partitions of %.3f x %.3f um at a pitch of %.3f um, die %.3f x %.3f um, notch above x %.3f y %.3f um" \
    $partition_count [microns [$partition getWidth]] [microns [$partition getHeight]] [microns $block_pitch] \
    [microns $die_width] [microns $die_height] [microns $notch_x] [microns $leg_height]]

# DIE AND ROWS
# The die is a true L. Both outlines run anticlockwise from the origin, the
# core inset from the die by the same margin on every side.
set margin [expr {round($core_margin * $dbu)}]
set die_points {}
set core_points {}
foreach {x y dx dy} [list \
        0 0 1 1 \
        $die_width 0 -1 1 \
        $die_width $leg_height -1 -1 \
        $notch_x $leg_height -1 -1 \
        $notch_x $die_height -1 -1 \
        0 $die_height 1 -1] {
    lappend die_points [microns $x] [microns $y]
    lappend core_points [microns [expr {$x + $dx * $margin}]] [microns [expr {$y + $dy * $margin}]]
}
initialize_floorplan -site $site -die_area $die_points -core_area $core_points
source $platform_dir/openRoad/make_tracks.tcl

source $flow_dir/partitions.tcl
swap_scan_flops $scan_flop_map $scan_enable_port

# The swap rebuilds the flops, so the constraints are read after it to keep
# the exceptions on them.
read_constraints $func_sdc

# TAPS
# Rows are cut at the halos that the partitions and banks carry, so the tap
# cells take no halo of their own. Row pieces narrower than a channel are
# dropped, which empties the plain channels and both ends of the partition
# row. The band south of the partitions keeps its rows for the channel
# clocks' scan muxes.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 0 -halo_width_y 0 -row_min_width $partition_channel

source $flow_dir/pins.tcl
source $flow_dir/pdn.tcl

check_macro_placement
check_supply_pins
save_stage 1_floorplan
