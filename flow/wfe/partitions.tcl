# PARTITIONS
# One row from west to east in instance order, so u_chan0 (PC0) is westmost,
# with the channel pins facing the south edge.
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set halo [expr {round($macro_halo * $dbu)}]
set halo_y [expr {round($partition_halo_y * $dbu)}]
set partitions [instances_of $partition_master]
set x $first_x
foreach inst $partitions {
    place_inst -name [$inst getName] -location [list [microns $x] [microns $base_y]] -orientation R0 -status FIRM
    odb::dbBox_create $inst $halo $halo_y $halo $halo_y
    incr x $block_pitch
}

# MERGE BANKS
# Both banks stand in one column at the east side of the short leg, with the
# pin edge turned east towards the merge pipeline and the stream pins. Their
# corners sit on the rows and on the M4 tracks of their pins.
set banks [instances_of $merge_bank_master]
set bank [[lindex $banks 0] getMaster]
set pin_x 0
set pin_count 0
foreach mterm [$bank getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        incr pin_x [[$mterm getBBox] xCenter]
        incr pin_count
    }
}
set bank_orient [expr {$pin_x / $pin_count < [$bank getWidth] / 2 ? "MY" : "R0"}]

set bank_step [lcm $row_step [[$tech findLayer M4] getPitchY]]
set bank_x [expr {($notch_x - round($merge_bank_gap * $dbu) - [$bank getWidth]) / $site_step * $site_step}]
set bank_y [snap_up [microns [expr {$leg_height + 2 * $halo}]] $bank_step]
set band [expr {round($merge_bank_pin_band * $dbu)}]
foreach inst $banks {
    place_inst -name [$inst getName] -location [list [microns $bank_x] [microns $bank_y]] \
        -orientation $bank_orient -status FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo

    # A soft blockage keeps global placement out of the band beside the pins,
    # and leaves it to the hold buffers that repair adds later.
    set box [$inst getBBox]
    set band_x [expr {$bank_orient eq "MY" ? [$box xMax] + $halo : [$box xMin] - $halo - $band}]
    create_blockage -soft -region [list [microns $band_x] [microns [$box yMin]] \
        [microns [expr {$band_x + $band}]] [microns [$box yMax]]]
    set bank_y [snap_up [microns [expr {[$box yMax] + 3 * $halo}]] $bank_step]
}
