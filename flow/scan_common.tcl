# Scan procedures shared by the stitching stage and the restitching after the clock tree.

# The clock of a pin is found by walking its net back through clock gates, buffers and inverters to a port.
proc clock_port {net} {
    global clock_of
    if {[info exists clock_of($net)]} {
        return $clock_of($net)
    }
    set found ""
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            set found [$port getName]
        }
    }
    if {$found eq ""} {
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set name [[$inst getMaster] getName]
            if {[string match ICG* $name]} {
                set found [clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
                set found [clock_port [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_of($net) $found
    return $found
}

# Registers and ports in the fan-in of a net, a few gates deep.
proc cone_sources {net depth} {
    set found {}
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            lappend found [list port [$port getName]]
        }
    }
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match SDF* [$master getName]]} {
            lappend found [list inst $inst]
        } elseif {$depth > 0} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[cone_sources [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

# First stages of synchronizers: a flip-flop fed by a register of the other domain or by a reset port.
# Returns {inst 0|1 ...}. Every flip-flop of the list needs an entry in the global array of domains.
proc synchronizer_first_stages {insts {domains domain}} {
    upvar #0 $domains domain
    set result {}
    foreach inst $insts {
        set is_first 0
        foreach source [cone_sources [[$inst findITerm D] getNet] 3] {
            lassign $source kind object
            if {($kind eq "port" && $object in {rst_n ring_rst_n})
                || ($kind eq "inst" && [info exists domain($object)] && $domain($object) ne $domain($inst))} {
                set is_first 1
            }
        }
        lappend result $inst $is_first
    }
    return $result
}
