set out $::env(FLOW_DIR)
set input $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
source flow/kit.tcl
set block [ord::get_db_block]
set failures {}

# constraints that match nothing
utl::teeStringBegin
read_sdc constraints/murex_dma.$mode.sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING STA-\d+\].*(not found|matches nothing|no .* objects)} $line]} {
        lappend failures "sdc: $line"
    }
}

# unconstrained endpoints and the rest of check_setup
utl::teeStringBegin
check_setup -verbose
set setup_log [string trim [utl::teeStringEnd]]
if {$setup_log ne ""} {
    foreach line [lrange [split $setup_log "\n"] 0 19] {
        lappend failures "check_setup: $line"
    }
}

# macros: placed, never turned, on the row grid, inside the core, apart
set core [$block getCoreArea]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro: $name is turned ([$inst getOrient])"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend failures "macro: $name is off the row and site grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name is outside the core"
    }
    foreach other $macros {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend failures "macro: $name overlaps $other_name"
        }
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macros] == 0} {
    lappend failures "macro: the design holds no macro"
}

# supplies: every supply pin on its net, and each net a connected grid
set unconnected 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr unconnected] <= 10} {
                lappend failures "supply: [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply: $net grid: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "flow-ci: FAIL $mode $failure"
    }
    exit 1
}
puts "flow-ci: PASS $mode: constraints all match, every endpoint constrained, [llength $macros] macros legal, supplies connected"
