set flow_dir $::env(FLOW_DIR)
set design $::env(CHECK_DB)
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
set chain_list [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "$flow_dir/scan_chains.txt"}]
set record [expr {[info exists ::env(FLOORPLAN_RECORD)] ? $::env(FLOORPLAN_RECORD) : "$flow_dir/reports/floorplan.rpt"}]
set failures {}
set checked {}

proc fail {text} {
    lappend ::failures $text
}

foreach file [list $design $settings $chain_list $record] {
    if {![file readable $file]} {
        puts "check_floorplan: FAIL, cannot read $file"
        exit 1
    }
}
source $settings
read_db $design
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# targets of the specification
set target_utilization 0.56
# outline fixed at RTL freeze, when 9,028 um2 of cells and 3,317 um2 of macros filled 56% of its core
set target_die {174.640 130.980}
set target_aspect [expr {4.0 / 3.0}]
set top_signal_layer M7
set target_chains 16
set target_ring_chain 15

# flow settings
if {abs($core_utilization - $target_utilization) > 1e-6} {
    fail "settings: core_utilization $core_utilization, the target is $target_utilization"
}
foreach {name layers} [list signal_layers $signal_layers clock_layers $clock_layers] {
    foreach layer $layers {
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level < 1 || $level > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
            fail "settings: $name reach $layer, signals stay on M1 to $top_signal_layer"
        }
    }
}
if {$scan_chains != $target_chains || $ring_chain != $target_ring_chain} {
    fail "settings: $scan_chains chains with the ring domain on chain $ring_chain, the target is $target_chains and $target_ring_chain"
}
if {$macro_halo <= 0} {
    fail "settings: no keep-out around the macros"
}
lappend checked settings

# outline and starting utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect / $target_aspect - 1.0) > 0.002} {
    fail [format "outline: die aspect %.4f, the target is 4:3" $aspect]
}
set die_um [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
foreach size $die_um target $target_die {
    if {abs($size - $target) > 0.001} {
        fail [format "outline: die %.3f x %.3f um, the outline frozen at RTL freeze is %.3f x %.3f um" {*}$die_um {*}$target_die]
        break
    }
}
set synthesized {}
set file [open $record]
foreach line [split [read $file] "\n"] {
    if {[llength $line] >= 2 && [string index $line 0] ne "#"} {
        dict set synthesized [lindex $line 0] [lrange $line 1 end]
    }
}
close $file
foreach key {cell_area_um2 macro_area_um2} {
    if {![dict exists $synthesized $key]} {
        puts "check_floorplan: FAIL, $record has no $key"
        exit 1
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {([dict get $synthesized cell_area_um2] + [dict get $synthesized macro_area_um2]) / $core_area}]
# A netlist that shrank after the freeze leaves the frozen core less full, while one that grew past it
# would crowd it.
if {$utilization - $target_utilization > 0.005} {
    fail [format "utilization: synthesized cells and macros fill %.1f%% of the frozen core, over the target of %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
set placed_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # filler cells only close the rows after routing
    if {[string match FILLER* [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set placed_area [expr {$placed_area + $area}]
    # spare cells are counted apart (the plan, section Spare cells)
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
lappend checked [format "utilization %.1f%% at synthesis, %.1f%% placed of which %.2f%% spare cells" \
    [expr {100 * $utilization}] [expr {100 * $placed_area / $core_area}] [expr {100 * $spare_area / $core_area}]]

# macros: never turned, pins toward their logic, keep-outs clear of cells
set halo [expr {round($macro_halo * $dbu)}]
set macros {}
set rams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        fail "macro: [$inst getName] is turned ([$inst getOrient])"
    }
    if {[[$inst getMaster] getName] eq $ram_master} {
        lappend rams $inst
    }
}
if {[llength $rams] != 4} {
    fail "macro: [llength $rams] parameter RAM banks, 4 expected"
} else {
    set centre 0
    foreach ram $rams {
        set centre [expr {$centre + ([[$ram getBBox] xMin] + [[$ram getBBox] xMax]) / 2.0 / 4}]
    }
    foreach ram $rams {
        set west [expr {([[$ram getBBox] xMin] + [[$ram getBBox] xMax]) / 2.0 < $centre}]
        set facing [expr {$west ? "MY" : "R0"}]
        if {[$ram getOrient] ne $facing} {
            fail "macro: [$ram getName] is [$ram getOrient], its pins must face the central channel ($facing)"
        }
    }
}
foreach tc {0 1 2 3} {
    set pair {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $fifo_master && [string match [format $fifo_pattern $tc] [string map {\\ {}} [$inst getName]]]} {
            lappend pair [$inst getOrient]
        }
    }
    set expected [expr {$tc < 2 ? {MY R0} : {R0 R0}}]
    if {[lsort $pair] ne $expected} {
        fail "macro: FIFO pair of transfer controller $tc is {$pair}, expected {$expected}"
    }
}
# Before legalization cells may still overlap a little, so only their centres are held out of the keep-outs.
set site [[lindex [$block getRows] 0] getSite]
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        set legal 0
        break
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {$legal} {
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
    } else {
        set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
        set x1 $x0
        set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
        set y1 $y0
    }
    foreach macro $macros {
        set keep [$macro getBBox]
        if {$x0 < [$keep xMax] + $halo && [$keep xMin] - $halo < $x1 && $y0 < [$keep yMax] + $halo && [$keep yMin] - $halo < $y1} {
            if {[incr intruders] <= 5} {
                fail "keep-out: [$inst getName] lies within $macro_halo um of [$macro getName]"
            }
        }
    }
}
lappend checked "[llength $macros] macros, keep-outs held by [expr {$legal ? {cell outlines} : {cell centres before legalization}}]"

# pins: sides, layers, the free corner
set width [$die dx]
set height [$die dy]
set corner_zone 0.10
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set pins [$port getBPins]
    if {[llength $pins] != 1} {
        fail "pin: $name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } else {
        fail "pin: $name is not on the die edge"
        continue
    }
    switch -glob $name {
        m0_axi_* { set want north; set half [expr {$x < $width / 2.0}] }
        m1_axi_* { set want north; set half [expr {$x > $width / 2.0}] }
        m2_axi_* { set want east; set half [expr {$y > $height / 2.0}] }
        m3_axi_* { set want east; set half [expr {$y < $height / 2.0}] }
        evt* - irq_* { set want south; set half 1 }
        default { set want west; set half 1 }
    }
    if {$side ne $want || !$half} {
        fail "pin: $name is on the $side edge, [expr {$half ? {} : {wrong half, }}]expected $want"
    }
    set allowed [dict get {north {M5 M7} east {M6 M4} south {M4 M5 M6 M7} west {M4 M5 M6 M7}} $side]
    if {$layer ni $allowed} {
        fail "pin: $name is on $layer, the $side edge takes $allowed"
    }
    if {($side eq "north" && $x > (1.0 - $corner_zone) * $width) || ($side eq "east" && $y > (1.0 - $corner_zone) * $height)} {
        fail "pin: $name lies in the corner between masters 1 and 2"
    }
    if {$side eq "east" && $layer eq "M4"} {
        foreach macro $macros {
            set keep [$macro getBBox]
            if {$y > [$keep yMin] - $halo && $y < [$keep yMax] + $halo && [$die xMax] - [$keep xMax] < round($shadow_distance * $dbu)} {
                fail "pin: $name is on M4 behind [$macro getName]"
            }
        }
    }
}
lappend checked "[llength [$block getBTerms]] pins"

# scan chains against the netlist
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
    foreach pin [$net getITerms] {
        if {$found ne "" || ![$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} {
            set found [clock_port [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
            set found [clock_port [[$inst findITerm A] getNet]]
        }
    }
    set clock_of($net) $found
    return $found
}

# The net that drives a pin, seen through repair buffers.
proc driving_net {net} {
    global driver_of
    if {[info exists driver_of($net)]} {
        return $driver_of($net)
    }
    set found $net
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]} {
            set found [driving_net [[[$pin getInst] findITerm A] getNet]]
            break
        }
    }
    set driver_of($net) $found
    return $found
}

set chains {}
set file [open $chain_list]
foreach line [split [read $file] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[string index $line 0] eq "#" || [llength $fields] == 0} continue
    if {[lindex $fields 0] eq "chain"} {
        set chain [lindex $fields 1]
        lappend chains $chain
        set chain_clock($chain) [lindex $fields 2]
        set chain_flops($chain) {}
    } else {
        lappend chain_flops($chain) [string map {[ \\[ ] \\]} [lindex $fields 0]]
    }
}
close $file
if {[llength $chains] != $target_chains} {
    fail "scan: [llength $chains] chains, the target is $target_chains"
}
set scan_enable [[$block findBTerm scan_en] getNet]
set listed 0
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        # spare flip-flops stand outside the chains, their scan enable tied low
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
            if {[driving_net [[$inst findITerm SE] getNet]] eq $scan_enable} {
                fail "scan: spare flip-flop [$inst getName] takes scan_en"
            }
            continue
        }
        incr scan_flops
    }
}
foreach chain $chains {
    set want [expr {$chain == $target_ring_chain ? "ring_clk" : "clk"}]
    if {$chain_clock($chain) ne $want} {
        fail "scan: chain $chain is listed in $chain_clock($chain), expected $want"
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $chain_flops($chain) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "scan: chain $chain lists $name, which is not in the design"
            break
        }
        incr listed
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if {$clock ne $want} {
            fail "scan: $name of chain $chain is clocked by '$clock'"
        }
        if {[driving_net [[$inst findITerm SE] getNet]] ne $scan_enable} {
            fail "scan: $name of chain $chain does not take scan_en"
        }
        if {[driving_net [[$inst findITerm SI] getNet]] ne $previous} {
            fail "scan: $name of chain $chain is not fed by its predecessor"
        }
        set previous [[$inst findITerm QN] getNet]
    }
    if {[driving_net [[$block findBTerm "scan_out\[$chain\]"] getNet]] ne $previous} {
        fail "scan: scan_out\[$chain\] is not driven by the end of chain $chain"
    }
}
if {$listed != $scan_flops} {
    fail "scan: the chains hold $listed flip-flops, the design $scan_flops"
}
lappend checked "$listed flip-flops in [llength $chains] chains, $spare_flops spare flip-flops outside them"

# signal wiring above the top signal layer
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} continue
        if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
            fail "routing: [$net getName] runs on [[$decoder getLayer] getName]"
            break
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "check_floorplan: FAIL $failure"
    }
    exit 1
}
puts "check_floorplan: PASS [join $checked {, }]"
