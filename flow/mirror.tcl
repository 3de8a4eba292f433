# Mirroring of placed cells about their vertical axis where it shortens their nets, in the order of
# the cells' names, so that the result follows the database alone (the plan, section Repeatable build).
# It stands in for the placer's optimize_mirroring, whose order follows the nets' addresses in memory.
# A cell is flipped, on the same sites, where the half-perimeter of its nets, each of at most max_pins pins, is shorter
# with its pins mirrored; a flip keeps the cell on its sites and rows. Two passes over all cells.
namespace eval mirror {
    variable max_pins 40
    variable flipped {R0 MY MY R0 MX R180 R180 MX}

    # half-perimeter of a net's pins, with one instance's pins mirrored about centre_x when flip is 1
    proc net_length {net inst centre_x flip} {
        set first 1
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found x y
            if {!$found} {
                lassign [[$pin getInst] getLocation] x y
            }
            if {$flip && [$pin getInst] eq $inst} {
                set x [expr {2 * $centre_x - $x}]
            }
            if {$first} {
                set x0 $x; set x1 $x; set y0 $y; set y1 $y
                set first 0
            } else {
                if {$x < $x0} {set x0 $x}
                if {$x > $x1} {set x1 $x}
                if {$y < $y0} {set y0 $y}
                if {$y > $y1} {set y1 $y}
            }
        }
        foreach port [$net getBTerms] {
            foreach pin [$port getBPins] {
                set box [$pin getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$first} {
                    set x0 $x; set x1 $x; set y0 $y; set y1 $y
                    set first 0
                } else {
                    if {$x < $x0} {set x0 $x}
                    if {$x > $x1} {set x1 $x}
                    if {$y < $y0} {set y0 $y}
                    if {$y > $y1} {set y1 $y}
                }
            }
        }
        if {$first} {
            return 0
        }
        return [expr {$x1 - $x0 + $y1 - $y0}]
    }

    proc run {} {
        variable max_pins
        variable flipped
        set block [ord::get_db_block]
        set cells {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
            lappend cells [list [$inst getName] $inst]
        }
        set cells [lmap entry [lsort -index 0 $cells] {lindex $entry 1}]
        set total_flips 0
        set total_gain 0
        for {set pass 1} {$pass <= 2} {incr pass} {
            set flips 0
            set gain 0
            foreach inst $cells {
                set nets {}
                foreach pin [$inst getITerms] {
                    set net [$pin getNet]
                    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                    if {[$net getITermCount] + [$net getBTermCount] > $max_pins} continue
                    dict set nets $net 1
                }
                if {![dict size $nets]} continue
                set box [$inst getBBox]
                set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set now 0
                set mirrored 0
                foreach net [dict keys $nets] {
                    incr now [net_length $net $inst $centre_x 0]
                    set mirrored [expr {$mirrored + [net_length $net $inst $centre_x 1]}]
                }
                if {$mirrored < $now} {
                    # setOrient keeps the origin, so the cell is put back on its own sites
                    lassign [$inst getLocation] x y
                    $inst setOrient [dict get $flipped [$inst getOrient]]
                    $inst setLocation $x $y
                    incr flips
                    set gain [expr {$gain + $now - $mirrored}]
                }
            }
            puts [format "mirror: pass %d flipped %d cells, %.1f um shorter" $pass $flips [expr {$gain / double([$block getDbUnitsPerMicron])}]]
            incr total_flips $flips
            set total_gain [expr {$total_gain + $gain}]
            if {$flips == 0} break
        }
        return [list $total_flips $total_gain]
    }
}
