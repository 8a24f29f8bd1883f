# MACRO PLACEMENT
# A corner on a multiple of 0.432 um in x (sites and M5 tracks) and 2.16 um in
# y (rows and M4 tracks) puts every M4 pin of both macro types on a track, in
# either mirror image.
set x_step 0.432
set y_step 2.16
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

proc snap {value step direction} {
    set units [expr {$value / $step}]
    set units [expr {$direction eq "up" ? ceil($units - 1e-6) : floor($units + 1e-6)}]
    return [format %.3f [expr {$units * $step}]]
}

proc macros_of {master} {
    set found {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] getName] eq $master} {
            lappend found [list [$instance getName] $instance]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set core [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# REGISTER FILES
# Quarters 0 to 3 stand west to east above the channel-clock band. All pins
# of a register file are on its west edge, so quarters 0 and 2 are mirrored
# (MY) and each pair faces one shared channel, wide enough for the write
# registers and about five hold buffers on each write pin. The backs of
# quarters 1 and 2 touch.
set band_height 9.0
set row_offset 12.0
set channel_width 11.0

set register_files [macros_of fakeregfile_128x64]
if {[llength $register_files] != 4} {
    error "macros: expected 4 register files, found [llength $register_files]"
}
set file_width [expr {[[[lindex $register_files 0] getMaster] getWidth] / double($dbu)}]
set file_y [snap [expr {$core_y0 + $band_height}] $y_step up]
set file_x [snap [expr {$core_x0 + $row_offset}] $x_step up]
foreach instance $register_files orient {MY R0 MY R0} gap [list $channel_width 0 $channel_width 0] {
    place_macro -macro_name [$instance getName] -location [list $file_x $file_y] -orientation $orient -exact
    $instance setPlacementStatus FIRM
    set file_x [snap [expr {$file_x + $file_width + $gap}] $x_step up]
}

# ACTIVATION SRAM
# Flush with the north-east corner of the core, so no short rows form on its
# outer sides, with its pin edge facing west to the dot product.
set activation [macros_of fakeram7_64x256]
if {[llength $activation] != 1} {
    error "macros: expected 1 activation SRAM, found [llength $activation]"
}
set sram [lindex $activation 0]
set sram_width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$sram getMaster] getHeight] / double($dbu)}]
set sram_x [snap [expr {$core_x1 - $sram_width}] $x_step down]
set sram_y [snap [expr {$core_y1 - $sram_height}] $y_step down]
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
$sram setPlacementStatus FIRM

foreach instance [concat $register_files $activation] {
    set box [$instance getBBox]
    puts [format "macro %-45s %-3s %8.3f %8.3f %8.3f %8.3f" [$instance getName] [$instance getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
