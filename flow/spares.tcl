# Spare cells for metal-only fixes (the plan, section Spare cells).
# Each spare group holds one cell of every kind below and a TIELO that ties all of their inputs;
# the outputs stay free. A unit gets groups in proportion to its registers, two at least, at the
# centres of a k-means split of its registers' places after global placement, so that every register
# of the unit has a group within a short wire. The gates and ties are dont_touch; the flip-flop is left
# free, since the tree builder stops on a dont_touch flip-flop, and hangs on the free clock like any
# register, with its data, scan input and scan enable tied low and outside the scan chains.
# Every name starts with spare_, followed by the unit, the group and the kind.
namespace eval spares {
    variable groups 52
    variable kinds {
        inv_a INVx2_ASAP7_75t_L
        inv_b INVx2_ASAP7_75t_L
        nand2 NAND2x1_ASAP7_75t_L
        nor2 NOR2x1_ASAP7_75t_L
        aoi21 AOI21x1_ASAP7_75t_L
        oai21 OAI21x1_ASAP7_75t_L
        aoi22 AOI22x1_ASAP7_75t_L
        oai22 OAI22x1_ASAP7_75t_L
        xor2 XOR2x2_ASAP7_75t_L
        mux2 AO22x1_ASAP7_75t_L
        buf_a BUFx2_ASAP7_75t_L
        buf_b BUFx4_ASAP7_75t_L
        dff SDFHx1_ASAP7_75t_L
    }
    variable tie_master TIELOx1_ASAP7_75t_L
    # the units of the plan, as the unit picture draws them
    variable units {
        tc0 {^(g_tc\[0\]\.|rst_tc\[0\])}
        tc1 {^(g_tc\[1\]\.|rst_tc\[1\])}
        tc2 {^(g_tc\[2\]\.|rst_tc\[2\])}
        tc3 {^(g_tc\[3\]\.|rst_tc\[3\])}
        processor {^(processor|ram)\.}
        channels {^(events|g_queue\[\d\]|arbiter)\.}
        completion {^completion\.}
        registers {^((registers|node|bridge|core_reset_sync|ring_reset_sync)\.|(core|ring)_rst_)}
    }

    proc unit_of {name} {
        variable units
        foreach {unit pattern} $units {
            if {[regexp $pattern $name]} {
                return $unit
            }
        }
        return ""
    }

    # k-means of points {x y}, started from points evenly spaced in the given order
    proc centres {points count} {
        set total [llength $points]
        set centres {}
        for {set i 0} {$i < $count} {incr i} {
            lappend centres [lindex $points [expr {($i * $total) / $count + ($total / $count) / 2}]]
        }
        for {set round 0} {$round < 20} {incr round} {
            set sums [lrepeat $count {0 0 0}]
            foreach point $points {
                lassign $point x y
                set best 0
                set best_distance -1
                set index 0
                foreach centre $centres {
                    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                    if {$best_distance < 0 || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
                lassign [lindex $sums $best] sx sy n
                lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
            }
            set moved {}
            set index 0
            foreach sum $sums centre $centres {
                lassign $sum sx sy n
                if {$n == 0} {
                    lappend moved $centre
                } else {
                    lappend moved [list [expr {$sx / $n}] [expr {$sy / $n}]]
                }
                incr index
            }
            if {$moved eq $centres} break
            set centres $moved
        }
        return $centres
    }

    proc insert {record_file} {
        variable groups
        variable kinds
        variable tie_master
        variable units
        set block [ord::get_db_block]
        set db [ord::get_db]

        # registers of each unit, in the order of their names
        set registers {}
        foreach inst [$block getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]]} continue
            set name [$inst getName]
            set unit [unit_of [string map {"\\" ""} $name]]
            if {$unit eq ""} {
                error "spares: register $name belongs to no unit"
            }
            lassign [$inst getLocation] x y
            dict lappend registers $unit [list $name $x $y]
        }
        set total 0
        foreach {unit pattern} $units {
            if {![dict exists $registers $unit]} {
                error "spares: unit $unit has no registers"
            }
            incr total [llength [dict get $registers $unit]]
        }

        set clock [[$block findBTerm clk] getNet]
        set record [open $record_file w]
        puts $record "# spare groups: unit group x y (um) registers, from flow/spares.tcl"
        set created 0
        foreach {unit pattern} $units {
            set points [lmap entry [lsort -index 0 [dict get $registers $unit]] {lrange $entry 1 2}]
            set count [expr {max(2, round(double($groups) * [llength $points] / $total))}]
            set index 0
            foreach centre [centres $points $count] {
                # the group stands on the register nearest its centre, which is in a row free of macros
                lassign $centre cx cy
                set best ""
                foreach point $points {
                    set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $point
                        set best_distance $distance
                    }
                }
                lassign $best x y
                set prefix spare_${unit}_$index
                set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie]
                set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
                [$tie findITerm L] connect $tie_net
                set placed [list $tie]
                foreach {kind master_name} $kinds {
                    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
                    foreach term [$inst getITerms] {
                        set mterm [$term getMTerm]
                        if {[$mterm getSigType] in {POWER GROUND}} continue
                        if {[$mterm getIoType] ne "INPUT"} continue
                        if {[$mterm getName] eq "CLK"} {
                            $term connect $clock
                        } else {
                            $term connect $tie_net
                        }
                    }
                    lappend placed $inst
                    if {![string match SDF* $master_name]} {
                        $inst setDoNotTouch 1
                    }
                    incr created
                }
                foreach inst $placed {
                    $inst setLocation $x $y
                    $inst setPlacementStatus PLACED
                }
                $tie setDoNotTouch 1
                $tie_net setDoNotTouch 1
                set dbu [$block getDbUnitsPerMicron]
                puts $record [format "%s %d %.2f %.2f %d" $unit $index [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $points]]
                incr index
            }
        }
        close $record
        puts "spares: $created spare cells in [expr {$created / ([llength $kinds] / 2)}] groups, with their ties"
    }
}
