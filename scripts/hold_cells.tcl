# openroad -no_init -exit scripts/hold_cells.tcl, with CHECK_DB set to a layout database.
# Counts the hold cells of a layout (named hold<N> by the repair) by what their chain ends on, forward
# through buffers and delay cells: a macro input pin, a scan input (SI) of a flip-flop, another
# flip-flop input, an output port, or other logic. Fails on a database without hold cells.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc is_chain_cell {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the kind of the sinks at the end of a chain of buffers from a net, the first found by name order
proc sink_kind {net depth} {
    if {$depth > 40} {
        return "other logic"
    }
    set kinds {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "OUTPUT"} {
            lappend kinds "output port"
        }
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend kinds "macro input"
        } elseif {[string match SDF* [$master getName]]} {
            lappend kinds [expr {[[$pin getMTerm] getName] eq "SI" ? "scan input" : "flip-flop data or enable"}]
        } elseif {[is_chain_cell $inst]} {
            set below [[$inst findITerm Y] getNet]
            if {$below ne "NULL"} {
                lappend kinds [sink_kind $below [expr {$depth + 1}]]
            }
        } else {
            lappend kinds "other logic"
        }
    }
    foreach kind {"macro input" "scan input" "flip-flop data or enable" "output port" "other logic"} {
        if {$kind in $kinds} {
            return $kind
        }
    }
    return "other logic"
}

set counts {}
set total 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr total
    set net [[$inst findITerm Y] getNet]
    set kind [expr {$net eq "NULL" ? "unconnected" : [sink_kind $net 0]}]
    dict incr counts $kind
}
if {$total == 0} {
    puts "hold_cells: FAIL no hold cells in $::env(CHECK_DB)"
    exit 1
}
foreach kind {"macro input" "scan input" "flip-flop data or enable" "output port" "other logic" "unconnected"} {
    if {[dict exists $counts $kind]} {
        puts [format "hold_cells: %-26s %5d  %4.1f%%" $kind [dict get $counts $kind] [expr {100.0 * [dict get $counts $kind] / $total}]]
    }
}
puts "hold_cells: total $total in $::env(CHECK_DB)"
