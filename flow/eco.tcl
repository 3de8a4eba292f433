set out $::env(FLOW_DIR)
set input $out/final.odb
source flow/kit.tcl
source flow/settings.tcl
set reports $out/reports
set block [ord::get_db_block]

file mkdir $reports

# parasitics
# The ECO repairs against the kit's extraction rules, as the finishing stage reported; a folder of
# sign-off's parasitics can be named instead, for a repair against what sign-off timed.
set parasitics [expr {[info exists ::env(SIGNOFF_PARASITICS)] ? $::env(SIGNOFF_PARASITICS) : ""}]
if {$parasitics ne ""} {
    set spef_ss [lindex [lsort [glob -nocomplain $parasitics/SS*.spef]] 0]
    set spef_ff [lindex [lsort [glob -nocomplain $parasitics/FF*.spef]] 0]
    if {$spef_ss eq "" || $spef_ff eq ""} {
        error "eco: no SS and FF parasitics in $parasitics"
    }
    foreach scene {ss ff} file [list $spef_ss $spef_ff] {
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $file] 1]
        read_spef -corner $scene $file
        sta::set_path_divider /
    }
    puts "eco: parasitics from $spef_ss and $spef_ff"
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/eco_before.spef
    foreach scene {ss ff} {
        read_spef -corner $scene $out/eco_before.spef
    }
    puts "eco: parasitics extracted with the kit's rules"
}
set ::clock_tree_built 1
read_sdc constraints/murex_dma.flow.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
report_worst_slack -max > $reports/eco_before.rpt
report_tns -max >> $reports/eco_before.rpt
report_worst_slack -min >> $reports/eco_before.rpt
report_tns -min >> $reports/eco_before.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/eco_before.rpt

# Each net is known by its pins and their cells' places, so that the nets an edit touched can be found.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set list {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend list "[$inst getName]/[[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}

# unchanged cells held in place
remove_fillers
set before [net_pins]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# repair
global_route -start_incremental

# output ports that share their net with logic
# A scan output is driven by the last flip-flop of its chain, whose output also feeds logic. Each such
# port gets a buffer of its own beside its pin, as every input port got one in placement.
set buffered 0
set port_buffers [expr {[info exists ::env(ECO_PORT_BUFFERS)] ? $::env(ECO_PORT_BUFFERS) : 1}]
foreach port [$block getBTerms] {
    if {!$port_buffers || [$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
    set net [$port getNet]
    set loads 0
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} { incr loads }
    }
    if {$loads == 0} continue
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] output_buffer_$buffered]
    set port_net [odb::dbNet_create $block output_port_net_$buffered]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
}
puts "eco: $buffered output ports given a buffer"
repair_design
repair_timing -setup -skip_last_gasp
# Hold repair takes the kit's delay cells, which the flow's bar on the thin xp sizes would leave out:
# at FF and a light load HB4xp67 gives 28.6 ps against 11.0 for BUFx2, for 1.4 times its area.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 10
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# touched nets lose their wires
set after [net_pins]
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# routing, fill
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $iterations -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
# The router's checker over the whole block ran out of memory (49 GB) in the finishing stage, so the
# markers are those of the last routing iteration, and sign-off runs the checker afresh.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# timing on extracted parasitics
# The kit has one set of rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach scene {ss ff} {
    read_spef -corner $scene $out/final.spef
}
read_sdc constraints/murex_dma.flow.sdc
report_worst_slack -max > $reports/eco_after.rpt
report_tns -max >> $reports/eco_after.rpt
report_worst_slack -min >> $reports/eco_after.rpt
report_tns -min >> $reports/eco_after.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/eco_after.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/eco_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/eco_hold_paths.rpt
source flow/clock_report.tcl
clock_report $reports/eco_clocks.rpt

# layout and picture
exec $::env(PYTHON_EXE) flow/stream.py $kit $platform $out/final.def $out/final.gds >@ stdout 2>@ stderr
exec -ignorestderr $::env(PYTHON_EXE) scripts/layout_image.py $kit $out/final.def $reports/final_full.png
exec convert $reports/final_full.png -resize 800x600 PNG8:$reports/final.png
file delete $reports/final_full.png
