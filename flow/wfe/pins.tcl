# PINS
# Pins on the south edge and on the long leg's north edge are vertical M5
# shapes that reach into the die from their edge. Stream pins on the notch's
# west edge are horizontal M4 shapes that reach west.
set block [ord::get_db_block]
set length [expr {round($pin_length * $dbu)}]
set placed {}

proc on_track {layer position} {
    set tech_layer [$::tech findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
        set lines [$grid getGridX]
    } else {
        set lines [$grid getGridY]
    }
    set origin [lindex $lines 0]
    set step [expr {[lindex $lines 1] - $origin}]
    return [expr {$origin + round(double($position - $origin) / $step) * $step}]
}

proc put_pin {port edge position} {
    set layer [expr {$edge eq "notch" ? $::pin_layer_horizontal : $::pin_layer_vertical}]
    set width [[$::tech findLayer $layer] getWidth]
    set position [on_track $layer $position]
    switch $edge {
        south {
            set center [list $position [expr {$::length / 2}]]
            set size [list $width $::length]
        }
        north {
            set center [list $position [expr {$::leg_height - $::length / 2}]]
            set size [list $width $::length]
        }
        notch {
            set center [list [expr {$::notch_x - $::length / 2}] $position]
            set size [list $::length $width]
        }
    }
    place_pin -pin_name $port -layer $layer -location [lmap value $center {microns $value}] \
        -pin_size [lmap value $size {microns $value}]
    lappend ::placed $port
}

# Ports in the order given, evenly spaced along an edge.
proc spread_pins {ports edge from to} {
    set count [llength $ports]
    set step [expr {$count > 1 ? double($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach port $ports {
        put_pin $port $edge [expr {round($from + $index * $step)}]
        incr index
    }
}

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc pin_center_x {inst pin_name} {
    return [[[$inst findITerm $pin_name] getBBox] xCenter]
}

# CHANNEL PINS
# Each port of channel N stands directly below the partition pin that it
# feeds, or below the pin that its clock reaches through the scan mux.
foreach inst $partitions {
    regexp {(\d+)$} [$inst getName] -> channel
    set bottom [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [[$iterm getBBox] yMin] > $bottom} {
            continue
        }
        set name [$mterm getName]
        set port ""
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] == 1} {
            set port [[lindex [$net getBTerms] 0] getName]
        } elseif {[$block findBTerm $name$channel] ne "NULL"} {
            set port $name$channel
        }
        if {[string match pc${channel}_* $port] || $port in [list ch_clk$channel ch_rst_n$channel]} {
            put_pin $port south [pin_center_x $inst $name]
        }
    }
}

# STREAMS
# Activations enter on the lower half of the notch's west edge, next to the
# top strip, and results leave on the upper half, next to the merge banks.
set margin [expr {round($edge_margin * $dbu)}]
set middle [expr {$leg_height + $leg_height / 2}]
spread_pins [concat act_valid act_ready [ports_matching act_data*]] notch \
    [expr {$leg_height + $margin}] [expr {$middle - $margin}]
spread_pins [concat res_valid res_ready [ports_matching res_data*]] notch \
    [expr {$middle + $margin}] [expr {$die_height - $margin}]

# CLOCKS AND RESETS
# core_clk and cfg_clk straddle the midpoint between the core clock pins of
# the first and last partitions, so that the trunk reaches both ends equally.
set clock_x [expr {([pin_center_x [lindex $partitions 0] core_clk] + \
    [pin_center_x [lindex $partitions end] core_clk]) / 2}]
set gap [expr {round($clock_pin_gap * $dbu)}]
spread_pins {core_rst_n core_clk cfg_clk cfg_rst_n} north \
    [expr {$clock_x - 3 * $gap / 2}] [expr {$clock_x + 3 * $gap / 2}]

# REGISTER PORT AND SCAN
# The register port and the top's own chains run east from the short leg. A
# chain through a partition stands above that partition's scan pin, or as
# near it as the edge allows, and every pin keeps clear of the clock group.
set pitch [expr {round($pin_pitch * $dbu)}]
set next [expr {$notch_x + $margin}]
set wanted {}
foreach port [concat [ports_matching axil_*] scan_clk scan_mode scan_en] {
    lappend wanted [list $next $port]
    incr next $pitch
}
foreach port [concat [ports_matching scan_in*] [ports_matching scan_out*]] {
    set target $next
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[$iterm getInst] getMaster] eq $partition} {
            set target [[$iterm getBBox] xCenter]
        }
    }
    lappend wanted [list $target $port]
}

set clock_low [expr {$clock_x - 3 * $gap / 2 - $pitch}]
set clock_high [expr {$clock_x + 3 * $gap / 2 + $pitch}]
set last [expr {$notch_x + $margin - $pitch}]
foreach entry [lsort -integer -index 0 $wanted] {
    lassign $entry x port
    set x [expr {max($x, $last + $pitch)}]
    if {$x > $clock_low && $x < $clock_high} {
        set x $clock_high
    }
    if {$x > $die_width - $margin} {
        error "pins: no room left on the north edge for $port"
    }
    put_pin $port north $x
    set last $x
}

# CLOCK MUXES
# Each clock's scan mux stands in the row beside its pin: the channel clocks'
# below their partitions, core_clk's and cfg_clk's under the strip's top
# edge. Left to the placer they gather at the scan_clk pin, far from the
# partitions and so close together that their rails drop 25 mV.
proc place_beside {inst x row} {
    set width [[$inst getMaster] getWidth]
    set y [[$row getBBox] yMin]
    set taken {}
    foreach other [[ord::get_db_block] getInsts] {
        set box [$other getBBox]
        if {[$other isPlaced] && [$box yMin] < $y + $::row_step && [$box yMax] > $y} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + ($x - $width / 2 - $origin) / $::site_step * $::site_step}]
    for {set shift 0} {$shift < 200} {incr shift} {
        set left [expr {$x + ($shift % 2 ? -1 : 1) * (($shift + 1) / 2) * $::site_step}]
        set free 1
        foreach span $taken {
            if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                set free 0
                break
            }
        }
        if {$free} {
            place_inst -name [$inst getName] -location [list [microns $left] [microns $y]] \
                -orientation [$row getOrient] -status FIRM
            return
        }
    }
    error "pins: no free site near [microns $x] um for [$inst getName]"
}

proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] <= $x && [$box xMax] > $x} {
            return $row
        }
    }
    error "pins: no row at [microns $x] [microns $y] um"
}

set core [$block getCoreArea]
foreach port [concat [ports_matching ch_clk*] core_clk cfg_clk] {
    set bterm [$block findBTerm $port]
    set x [[$bterm getBBox] xCenter]
    if {[string match ch_clk* $port]} {
        set row [row_at $x [$core yMin]]
    } else {
        set row [row_at $x [expr {$leg_height - $margin - $row_step}]]
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {![[$iterm getInst] isPlaced]} {
            place_beside [$iterm getInst] $x $row
        }
    }
}

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins: [llength $missing] ports have no rule, [lrange $missing 0 9]"
}
