# Clock structure below the tree
# Flat synthesis gives one clock gate to each enable, and the registers of one enable can spread over
# the whole die (a transfer controller's gate spans 129 um, and 40 gates of its data path hang behind
# it). Left to the tree builder, each gate gets a tree of its own below it and the free branches are
# delayed to match the deepest, which set a mean insertion of 446 ps at SS. Here every register is put
# two cells below the tree's leaves, each cell beside the registers or gates that it drives:
#   behind two gates: a copy of the outer gate for each region, driving the inner gates' copies there
#   behind one gate: a buffer, then a copy of the gate for each region
#   on a free branch: a buffer, then a buffer for each region
# The copies share the gate's clock, enable and test enable, so each is the same function. The tree
# builder then balances only the first cells of these pairs, and the nets below them are kept out of
# it. Sourced by flow/cts.tcl before the tree is built.

namespace eval clock_leaves {
    # largest side of a region, um, its most sinks by weight, and the fewest sinks split for size alone
    # Leaves are sized for the plan's leaf slew target of 54 ps at TT (the plan, section Clock
    # structure). On the 1.0 layout, with 24 sinks a region, a BUFx6f leaf of 23 registers read
    # 59.7 ps routed, and an ICGx3 of 7 registers spread over 32 by 33 um, which the fewest rule kept
    # whole, read 70.5 ps at SS. With 18 a region, an ICGx5, the largest gate, drove 18 registers over
    # 15 by 20 um at 41.3 ps on the tree stage's estimate, which routing raises by up to 12 ps.
    variable region 18.0
    variable most 14
    variable fewest 4
    # a region of fewer sinks than twice the fewest is still split when its larger side exceeds this
    variable region_limit 28.0
    # a clock gate's clock pin loads like five flip-flops (2.1 fF against 0.46)
    variable gate_weight 5
    variable stage_buffer BUFx2_ASAP7_75t_L
    variable leaf_buffers {8 BUFx4_ASAP7_75t_L 14 BUFx6f_ASAP7_75t_L 1000 BUFx8_ASAP7_75t_L}
    variable gate_sizes {3 ICGx1_ASAP7_75t_L 6 ICGx2_ASAP7_75t_L 9 ICGx3_ASAP7_75t_L 12 ICGx4_ASAP7_75t_L 1000 ICGx5_ASAP7_75t_L}
    # nets below the first cells, which the tree builder leaves alone
    variable local_nets {}
}

proc clock_leaves::is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_leaves::driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return ""
}

# gates ahead of this one on its clock path
proc clock_leaves::depth {gate} {
    set depth 0
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver $net]
        if {$driver eq "" || ![is_gate $driver]} break
        incr depth
        set net [[$driver findITerm CLK] getNet]
    }
    return $depth
}

proc clock_leaves::weight {sinks} {
    variable gate_weight
    set total 0
    foreach sink $sinks {
        incr total [expr {[is_gate [[lindex $sink 0] getInst]] ? $gate_weight : 1}]
    }
    return $total
}

# sinks {pin x y} cut in two at the median of the longer side, until each part fits a region
proc clock_leaves::regions_of {sinks} {
    variable region
    variable most
    variable fewest
    variable region_limit
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($units)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
    set weight [weight $sinks]
    set side [expr {max($width, $height)}]
    if {$weight <= $most && ($side <= $region || ([llength $sinks] < 2 * $fewest && $side <= $region_limit)) || [llength $sinks] < 2} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [regions_of [lrange $sorted 0 [expr {$half - 1}]]] [regions_of [lrange $sorted $half end]]]
}

proc clock_leaves::centre {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc clock_leaves::register_first {a b} {
    return [expr {[is_gate [[lindex $a 0] getInst]] - [is_gate [[lindex $b 0] getInst]]}]
}

# the smallest size whose bound is not below the weight
proc clock_leaves::size_for {sizes weight} {
    foreach {bound master} $sizes {
        if {$weight <= $bound} { return $master }
    }
}

# register and gate pins of a net, macro clock pins apart
proc clock_leaves::sinks_of {net macros_name} {
    upvar $macros_name macros
    set sinks {}
    set macros {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        lassign [$pin getAvgXY] found x y
        if {!$found} { lassign [[$pin getInst] getLocation] x y }
        if {[[[$pin getInst] getMaster] isBlock]} {
            lappend macros [list $pin $x $y]
        } else {
            lappend sinks [list $pin $x $y]
        }
    }
    return $sinks
}

# a cell placed at x y that takes the sinks from their net onto its own
proc clock_leaves::drive {inst net sinks x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach sink $sinks {
        set pin [lindex $sink 0]
        $pin disconnect
        $pin connect $net
    }
}

# macro clock pins join the nearest region's net
proc clock_leaves::hang_macros {macros nets centres} {
    foreach macro $macros {
        lassign $macro pin x y
        set best 0
        set best_distance ""
        set index 0
        foreach centre $centres {
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        $pin disconnect
        $pin connect [lindex $nets $best]
    }
}

# each gate split by region, deeper gates first
proc clock_leaves::split_gates {record} {
    variable gate_sizes
    variable local_nets
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[is_gate $inst]} { lappend gates [list $inst [depth $inst]] }
    }
    set copies 0
    foreach entry [lsort -integer -decreasing -index 1 $gates] {
        lassign $entry gate depth
        set net [[$gate findITerm GCLK] getNet]
        set sinks [sinks_of $net macros]
        if {[llength $sinks] == 0} continue
        set regions [regions_of $sinks]
        set nets {}
        set centres {}
        set index 0
        foreach sinks_of_region $regions {
            lassign [centre $sinks_of_region] x y
            if {$index == 0} {
                set copy $gate
                set copy_net $net
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_region$index"]
                set copy_net [odb::dbNet_create $block "[$net getName]_region$index"]
                $copy_net setSigType CLOCK
                foreach pin [$gate getITerms] {
                    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
                    [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
                }
                [$copy findITerm GCLK] connect $copy_net
                incr copies
            }

            # The test enable comes from the scan enable net of a register or inner gate of the region, a
            # branch of the scan enable tree built in placement, since one net to all copies of a controller's
            # gate ran 100 um and broke the slew limit at their pins.
            set enable ""
            foreach sink [lsort -command register_first $sinks_of_region] {
                set pin [[[lindex $sink 0] getInst] findITerm SE]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    set enable [$pin getNet]
                    break
                }
            }

            # registers beside inner gates go behind a leaf buffer, one cell lower like the inner gates' registers
            set registers {}
            set inner {}
            foreach sink $sinks_of_region {
                if {[is_gate [[lindex $sink 0] getInst]]} { lappend inner $sink } else { lappend registers $sink }
            }
            if {[llength $inner] && [llength $registers]} {
                lassign [centre $registers] leaf_x leaf_y
                set leaf [leaf_buffer "[$copy getName]_leaf" $registers $leaf_x $leaf_y]
                set sinks_of_region [concat $inner [list [list [$leaf findITerm A] $leaf_x $leaf_y]]]
            }
            drive $copy $copy_net $sinks_of_region $x $y
            if {$enable ne ""} {
                [$copy findITerm SE] disconnect
                [$copy findITerm SE] connect $enable
            }
            $copy swapMaster [[ord::get_db] findMaster [size_for $gate_sizes [weight $sinks_of_region]]]
            lappend nets $copy_net
            lappend centres [list $x $y]
            lappend local_nets $copy_net
            incr index
        }
        hang_macros $macros $nets $centres
        puts $record "gate [$gate getName] depth $depth sinks [llength $sinks] regions [llength $regions]"
    }
    return $copies
}

# a buffer that takes a region's registers onto a net of its own, its input left open
proc clock_leaves::leaf_buffer {name registers x y} {
    variable leaf_buffers
    variable local_nets
    set block [ord::get_db_block]
    set master [size_for $leaf_buffers [weight $registers]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    drive $buffer $net $registers $x $y
    lappend local_nets $net
    return $buffer
}

# free registers of a clock root: a buffer for each region
proc clock_leaves::split_free {root record} {
    set registers {}
    foreach sink [sinks_of $root macros] {
        if {![is_gate [[lindex $sink 0] getInst]]} { lappend registers $sink }
    }
    if {[llength $registers] == 0} { return {} }
    set buffers {}
    set index 0
    foreach sinks_of_region [regions_of $registers] {
        lassign [centre $sinks_of_region] x y
        set buffer [leaf_buffer "clock_leaf_[$root getName]_$index" $sinks_of_region $x $y]
        [$buffer findITerm A] connect $root
        lappend buffers $buffer
        incr index
    }
    puts $record "free [$root getName] registers [llength $registers] regions $index"
    return $buffers
}

# a buffer ahead of a cell on a clock root, beside it
proc clock_leaves::stage {root inst pin_name index} {
    variable stage_buffer
    variable local_nets
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $stage_buffer] "clock_stage_[$root getName]_$index"]
    set net [odb::dbNet_create $block "clock_stage_net_[$root getName]_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    lassign [$inst getLocation] x y
    set pin [$inst findITerm $pin_name]
    drive $buffer $net [list [list $pin $x $y]] $x $y
    lappend local_nets $net
}

proc clock_leaves::run {roots record_file} {
    variable local_nets
    set local_nets {}
    set record [open $record_file w]
    set copies [split_gates $record]
    set stages 0
    foreach root $roots {
        set leaves [split_free $root $record]

        # gates that drive registers alone take a stage buffer, like the free leaves
        set firsts $leaves
        foreach pin [$root getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            if {![is_gate $inst]} continue
            set inner 0
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$load isInputSignal] && [is_gate [$load getInst]]} { set inner 1 }
            }
            if {!$inner} { lappend firsts $inst }
        }
        foreach inst $firsts {
            stage $root $inst [expr {[is_gate $inst] ? "CLK" : "A"}] $stages
            incr stages
        }
    }
    close $record
    puts "clock_leaves: $copies gate copies, $stages stage buffers, [llength $local_nets] nets kept out of the tree builder"
    foreach net $local_nets {
        cts::set_skip_clock_nets $net
    }
}
