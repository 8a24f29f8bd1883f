# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5 and M6 straps feed the top's own rows. M7, M8 and M9 also run
# over the partitions, and M8 and M9 form the mesh under the bumps, whose M9
# straps are the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch $rail_strap_pitch -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch $bus_strap_pitch -offset 0.513

# At an offset of 2.0 um a VSS strap ended 4 nm over the west end of
# u_chan1's pins, too little for a via. At 1.916 um every strap that crosses
# a pin end overlaps it by at least 0.13 um.
add_pdn_stripe -grid core_grid -layer M7 -width $strap_width -spacing [expr {$strap_pitch / 2 - $strap_width}] \
    -pitch $strap_pitch -offset 1.916
add_pdn_stripe -grid core_grid -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset 2.0

# Vias packed closer than the deck's V6 spacing fail only at sign-off, so M6
# to M7 gets a cut pitch of 0.34 by 0.08 um, and M8 to M9 one of 0.114 um.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Each partition brings its own grid up to its M6 supply pins, so the top
# only drops vias onto them from its M7 straps.
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells $partition_master \
    -halo [list $macro_halo $partition_halo_y $macro_halo $partition_halo_y]
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch {0.34 0.08}

# MERGE BANKS
# A bank is narrower than the core's M5 pitch, so it gets M5 straps of its
# own over its M4 supply bars.
define_pdn_grid -name bank_grid -voltage_domains CORE -macro -cells $merge_bank_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid bank_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid bank_grid -layers {M4 M5}
add_pdn_connect -grid bank_grid -layers {M5 M6}

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.txt

# BUMPS
# Every bump whose pad lies inside the die feeds its rail at points spread
# along each M9 strap of that rail under the pad. The points go to sign-off
# as power.sources and to the drop estimate after placement.
set pitch [expr {round($bump_pitch * $dbu)}]
set half_pad [expr {round($bump_pad * $dbu) / 2}]

set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

set sources {VDD {} VSS {}}
set bump_count {VDD 0 VSS 0}
for {set column 0} {$column * $pitch + $pitch / 2 + $half_pad <= $die_width} {incr column} {
    for {set row 0} {$row * $pitch + $pitch / 2 + $half_pad <= $die_height} {incr row} {
        set x [expr {$column * $pitch + $pitch / 2}]
        set y [expr {$row * $pitch + $pitch / 2}]
        if {$y + $half_pad > $leg_height && $x + $half_pad > $notch_x} {
            continue
        }
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        dict incr bump_count $net_name
        foreach strap [dict get $straps $net_name] {
            lassign $strap x0 y0 x1 y1
            set strap_x [expr {($x0 + $x1) / 2}]
            if {$strap_x < $x - $half_pad || $strap_x >= $x + $half_pad} {
                continue
            }
            for {set point 0} {$point < $bump_points} {incr point} {
                set point_y [expr {$y - $half_pad + (2 * $point + 1) * $half_pad / $bump_points}]
                if {$point_y >= $y0 && $point_y <= $y1} {
                    dict lappend sources $net_name [list [microns $strap_x] [microns $point_y]]
                }
            }
        }
    }
}

set toml [open $build_dir/power_sources.toml w]
puts $toml {[power]}
foreach net_name {VDD VSS} {
    set points [lmap point [dict get $sources $net_name] {format {["M9", %.3f, %.3f]} {*}$point}]
    puts $toml "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
    set volts [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
    set vsrc [open $build_dir/bumps_$net_name.csv w]
    foreach point [dict get $sources $net_name] {
        puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" {*}$point $mesh_width $volts]
    }
    close $vsrc
    puts "bumps: [dict get $bump_count $net_name] on $net_name, [llength [dict get $sources $net_name]] source points"
}
close $toml
