# openroad -no_init -exit scripts/spare_cells.tcl, with CHECK_DB set to a layout database.
# Lists the spare cells of a layout (the plan, section Spare cells) by group, with each group's centre,
# and for each unit the distance from its registers to the nearest group of its own, and checks that
# every group holds one cell of each kind, that every input of a spare is tied low by its group's
# TIELO and no output drives anything, that the gates and ties are dont_touch, and that no spare
# flip-flop takes the scan enable. Fails on a database without spare cells.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/spares.tcl

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
}

set kinds [dict keys $spares::kinds]
set groups {}
set masters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(.+?)_(\d+)_(.+)$} $name -> unit index kind]} continue
    dict lappend groups [list $unit $index] $inst
    dict incr masters [[$inst getMaster] getName]
}
if {[dict size $groups] == 0} {
    puts "spare_cells: FAIL no spare cells in $::env(CHECK_DB)"
    exit 1
}
set scan_enable [[$block findBTerm scan_en] getNet]

set centres {}
set cells 0
foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key unit index
    set members [dict get $groups $key]
    set found {}
    set tie_net ""
    set sx 0.0
    set sy 0.0
    foreach inst $members {
        regexp {^spare_.+?_\d+_(.+)$} [$inst getName] -> kind
        lappend found $kind
        set box [$inst getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        if {$kind eq "tie"} {
            set tie_net [[$inst findITerm L] getNet]
        }
    }
    incr cells [llength $members]
    set missing [lmap kind [concat $kinds tie] {expr {$kind in $found ? [continue] : $kind}}]
    if {[llength $missing]} {
        fail "group spare_${unit}_$index lacks [join $missing {, }]"
    }
    foreach inst $members {
        set name [$inst getName]
        set is_flop [string match SDF* [[$inst getMaster] getName]]
        if {!$is_flop && ![$inst isDoNotTouch]} {
            fail "$name is not dont_touch"
        }
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
            fail "$name is not placed"
        }
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$term getNet]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {[string match *_tie $name]} continue
                if {$net ne "NULL" && [$net getITermCount] > 1} {
                    fail "$name/[$mterm getName] drives [$net getName]"
                }
                continue
            }
            if {$is_flop && [$mterm getName] eq "CLK"} continue
            if {$net eq "NULL" || $net ne $tie_net} {
                fail "$name/[$mterm getName] is not tied by its group's TIELO"
            }
            if {$net ne "NULL" && $net eq $scan_enable} {
                fail "$name takes scan_en"
            }
        }
    }
    set centre [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
    dict lappend centres $unit $centre
    puts [format "spare_cells: group spare_%s_%d at %.1f %.1f um, %d cells" $unit $index \
        [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}] [llength $members]]
}

# distance from each register of a unit to the nearest group of that unit, Manhattan, um
set distances {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    set unit [spares::unit_of [string map {"\\" ""} $name]]
    if {$unit eq "" || ![dict exists $centres $unit]} {
        fail "register $name has no spare group of its unit"
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best ""
    foreach centre [dict get $centres $unit] {
        set distance [expr {(abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])) / $dbu}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    dict lappend distances $unit $best
}
foreach unit [dict keys $spares::units] {
    if {![dict exists $distances $unit]} continue
    set sorted [lsort -real [dict get $distances $unit]]
    set count [llength $sorted]
    puts [format "spare_cells: unit %s groups %d registers %d, to the nearest group median %.1f um, 95%% within %.1f um, farthest %.1f um" \
        $unit [llength [dict get $centres $unit]] $count [lindex $sorted [expr {$count / 2}]] \
        [lindex $sorted [expr {int(0.95 * ($count - 1))}]] [lindex $sorted end]]
}
puts "spare_cells: kinds [join [lmap {master count} [lsort -stride 2 -index 0 $masters] {set _ "$master $count"}] {, }]"

if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "spare_cells: FAIL $failure"
    }
    puts "spare_cells: FAIL [llength $failures] faults in [dict size $groups] groups"
    exit 1
}
puts "spare_cells: PASS [dict size $groups] groups, $cells cells with their ties, in $::env(CHECK_DB)"
