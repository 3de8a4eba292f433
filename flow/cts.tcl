set out $::env(FLOW_DIR)
set input $out/place.odb
source flow/kit.tcl
source flow/settings.tcl
set block [ord::get_db_block]
set reports $out/reports
file mkdir $reports

# constraints, ideal clocks
read_sdc constraints/murex_dma.flow.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The platform estimates clock wires at 51 ohm/um, while the trunks run on M5 at 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock structure below the tree
source flow/clock_leaves.tcl
clock_leaves::run [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]] $reports/cts_clock_leaves.rpt

# SRAM clock pins off the tree
# The tree builder would put the macros on a macro tree of their own, clocked well ahead of the
# registers that face them. They are taken off here and hung on the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
        set term [$inst findITerm [get_property $pin lib_pin_name]]
        lappend macro_clocks [list $term [$term getNet]]
        $term disconnect
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# tree at the slow corner
sta::set_cmd_scene [sta::find_scene ss]
repair_clock_inverters
clock_tree_synthesis \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable \
    -balance_levels \
    -repair_clock_nets

# SRAM clock pins onto the register tree
# Each macro gets a buffer of its own beside its clock pins, fed from the input of the nearest leaf
# buffer of its old clock net's tree, so that it is clocked with the flip-flops of that leaf. On the
# leaf net itself the 25 fF of each macro clock pin slowed the leaf by 250 ps. A leaf buffer drives
# flip-flops, and is reached from the old net through buffers alone; the latency balancing buffers
# ahead of the clock gates drive none.
proc leaf_buffers {net} {
    set leaves {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set below [[$inst findITerm Y] getNet]
        if {$below eq "NULL"} continue
        foreach load [$below getITerms] {
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
        lappend leaves {*}[leaf_buffers $below]
    }
    return $leaves
}

# The macros are taken in the order of their names, since the order of their database handles, and
# with it the names of the macro clock nets and the detailed route, changed from one build to the next.
set record [open $reports/cts_macro_clocks.rpt w]
set index 0
set macro_names [lsort -unique [lmap entry $macro_clocks {[[lindex $entry 0] getInst] getName}]]
foreach macro [lmap name $macro_names {$block findInst $name}] {
    set terms {}
    foreach entry $macro_clocks {
        lassign $entry term net
        if {[$term getInst] eq $macro} {
            lappend terms $term
            set old_net $net
        }
    }
    lassign [[lindex $terms 0] getAvgXY] found x y
    set nearest ""
    foreach leaf [leaf_buffers $old_net] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    # a gated branch has no buffer below its gate, and then the macro hangs on the gate's own net
    if {$nearest eq ""} {
        set feed $old_net
        set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
        set nearest "the gate"
    } else {
        set feed [[$nearest findITerm A] getNet]
        set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
        set nearest [$nearest getName]
    }
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set clock_net [odb::dbNet_create $block macro_clock_$index]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    foreach term $terms {
        $term connect $clock_net
    }
    puts $record "[$macro getName] [$old_net getName]: [$buffer getName] fed from [$feed getName], the input of $nearest"
    incr index
}
close $record
global_connect

# legal placement of the tree
detailed_placement
estimate_parasitics -placement

# port budgets against the built tree
# at_mean_arrival now adds the register nearest the mean clock arrival as reference pin.
set ::clock_tree_built 1
read_sdc constraints/murex_dma.flow.sdc
estimate_parasitics -placement

# scan order against the built tree
source flow/restitch.tcl
restitch::run $out/scan_chains.txt $out/scan_chains_cts.txt $ring_chain
estimate_parasitics -placement

# clock pin slew
# Sign-off bounds the slew at every clock pin at 60 ps at TT, and the plan's leaf target is 54 ps
# (the plan, section Clock structure). A tree driver whose sinks see more than 48 ps at SS here, before
# routing, is taken one size up, in up to three rounds, since a larger driver loads the net above it.
proc clock_drivers_over {limit} {
    set drivers {}
    foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
        if {[get_property $pin slew_max] <= $limit} continue
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $drivers]
}
set next_size {
    BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
    ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L
}
for {set round 1} {$round <= 3} {incr round} {
    set upsized 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [clock_drivers_over 48]] {
        set name [[$inst getMaster] getName]
        if {![dict exists $next_size $name]} {
            puts "cts: clock driver [$inst getName] ($name) has no larger size here"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster [dict get $next_size $name]]
        incr upsized
    }
    puts "cts: round $round, $upsized clock drivers taken one size up for the clock pin slew"
    detailed_placement
    estimate_parasitics -placement
    if {$upsized == 0} break
}

# timing repair, setup at the slow corner and hold at both
# The slew margin keeps the scan enable tree under the fast corner's limit once routed.
repair_design -slew_margin 15
repair_timing -setup -skip_last_gasp -repair_tns 100
# Hold repair takes the kit's delay cells, which the flow's bar on the thin xp sizes would leave out:
# at FF and a light load HB4xp67 gives 28.6 ps against 11.0 for BUFx2, for 1.4 times its area.
# The margin is what the placement estimate here overstates the routed hold slack by at FF, for 95%
# of the endpoints of the previous layout (3.9 ps); what routing takes beyond it is repaired on the
# global route.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 4 -max_buffer_percent 30 -verbose
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# legal placement
# The flow's own mirroring stands in for optimize_mirroring (flow/mirror.tcl).
detailed_placement
source flow/mirror.tcl
mirror::run
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
report_clock_skew -setup > $reports/cts_skew.rpt
report_clock_skew -hold >> $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
report_worst_slack -max > $reports/cts_wns.rpt
report_tns -max >> $reports/cts_wns.rpt
report_worst_slack -min >> $reports/cts_wns.rpt
report_tns -min >> $reports/cts_wns.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/cts_paths.rpt
report_checks -path_delay max -scenes ss -fields {slew cap fanout} >> $reports/cts_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/cts_hold_paths.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -format end >> $reports/cts_hold_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 30000 -endpoint_path_count 1 -format end > $reports/cts_hold_endpoints.rpt
report_design_area
report_cell_usage -verbose -file $reports/cts_cells.rpt
source flow/clock_report.tcl
clock_report $reports/cts_clocks.rpt

write_db $out/cts.odb
