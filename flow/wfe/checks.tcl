# ROUTER MARKERS
# The router takes the notch of the L-shaped die for an obstruction, so it
# marks every pin on a notch edge for line-end spacing and a short against
# it. Such a marker lies within a database unit of a notch edge and names a
# net and an unnamed obstruction. OpenROAD's checker, which sign-off runs, finds
# none of them, so they are counted and left out. Any other marker, or a
# missing report, fails the stage.
proc check_router_markers_off_notch {report} {
    if {![file exists $report]} {
        error "check router_markers: no report at $report"
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    set edges {}
    foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign [concat $start $end] x0 y0 x1 y1
        if {$x0 == $x1 && $x0 != [$die xMin] && $x0 != [$die xMax]} {
            lappend edges [list $x0 [expr {min($y0, $y1)}] $x0 [expr {max($y0, $y1)}]]
        } elseif {$y0 == $y1 && $y0 != [$die yMin] && $y0 != [$die yMax]} {
            lappend edges [list [expr {min($x0, $x1)}] $y0 [expr {max($x0, $x1)}] $y0]
        }
    }

    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set findings {}
    set dropped 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {![string match "violation type:*" $line]} continue
        set sources [lindex $lines [expr {$index + 1}]]
        set place [lindex $lines [expr {$index + 2}]]
        set on_notch 0
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $place -> x0 y0 x1 y1]
                && [regexp {obstruction:\s*$} $sources]} {
            lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
            foreach edge $edges {
                lassign $edge ex0 ey0 ex1 ey1
                if {($ex0 == $ex1 && abs($x0 - $ex0) <= 1 && abs($x1 - $ex0) <= 1 && $y0 >= $ey0 && $y1 <= $ey1)
                        || ($ey0 == $ey1 && abs($y0 - $ey0) <= 1 && abs($y1 - $ey0) <= 1 && $x0 >= $ex0 && $x1 <= $ex1)} {
                    set on_notch 1
                }
            }
        }
        if {$on_notch} {
            incr dropped
        } else {
            lappend findings "$line [string trim $sources] [string trim $place]"
        }
    }
    puts "router markers: $dropped on the notch edges left out"
    fail_check router_markers $findings
}
