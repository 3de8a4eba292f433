set out $::env(FLOW_DIR)
set input $out/cts.odb
source flow/kit.tcl
source flow/settings.tcl
set reports $out/reports

# constraints against the built tree
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/murex_dma.flow.sdc

# routing layers, M8 and M9 carry only the grid
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# global route, timing driven
pin_access
global_route -congestion_iterations 100 -critical_nets_percentage 10 -verbose \
    -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/route_grt_wns.rpt
report_tns -max >> $reports/route_grt_wns.rpt
report_worst_slack -min >> $reports/route_grt_wns.rpt

# repair on global-route parasitics
# The slew margin keeps the scan enable tree under the fast corner's limit once routed.
repair_design -slew_margin 15
repair_timing -setup -skip_last_gasp -repair_tns 100
# Hold was repaired after the tree with the chains in tree order; what the routed wires shift is
# mended here. The margin covers what detailed routing took from the global route's hold slack at FF
# on the previous layout, up to 4.5 ps.
# Hold repair takes the kit's delay cells, which the flow's bar on the thin xp sizes would leave out:
# at FF and a light load HB4xp67 gives 28.6 ps against 11.0 for BUFx2, for 1.4 times its area.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -max_buffer_percent 10 -verbose
set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
report_worst_slack -min
global_route -start_incremental
detailed_placement
# detailed_placement resets every cell's orientation to its row's, which undid the tree stage's
# mirroring on the 1.0 layout (HPWL 368,116 to 375,656 um here); the flow's own mirroring follows it
# (flow/mirror.tcl).
source flow/mirror.tcl
mirror::run
global_route -end_incremental -verbose -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max >> $reports/route_grt_wns.rpt
report_tns -max >> $reports/route_grt_wns.rpt
report_worst_slack -min >> $reports/route_grt_wns.rpt
report_tns -min >> $reports/route_grt_wns.rpt
report_checks -path_delay min -scenes ff -group_path_count 30000 -endpoint_path_count 1 -format end > $reports/route_grt_hold_endpoints.rpt
write_guides $out/route.guide
write_db $out/grt.odb

# detailed routing only on a clean global route near closure
if {![grt::have_routes]} {
    error "route: global routing left no routes"
}
set setup_slack [sta::worst_slack_cmd max]
if {$setup_slack < -30e-12} {
    error [format "route: setup slack %.1f ps after global routing, repair further first" [expr {$setup_slack * 1e12}]]
}

# antennas
check_antennas -report_file $reports/route_antennas_grt.rpt

# detailed route
set iterations [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $reports/route_drc.rpt -output_maze $out/logs/route_maze.log \
    -droute_end_iter $iterations -verbose 1
check_antennas -report_file $reports/route_antennas.rpt
write_db $out/route.odb
write_def $out/route.def

# reports on extracted parasitics
# The kit has one set of rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
foreach scene {ss ff} {
    read_spef -corner $scene $out/route.spef
}
report_worst_slack -max > $reports/route_wns.rpt
report_tns -max >> $reports/route_wns.rpt
report_worst_slack -min >> $reports/route_wns.rpt
report_tns -min >> $reports/route_wns.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/route_paths.rpt
report_checks -path_delay max -scenes ss -fields {slew cap fanout} >> $reports/route_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/route_hold_paths.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -format end >> $reports/route_hold_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 30000 -endpoint_path_count 1 -format end > $reports/route_hold_endpoints.rpt
report_wire_length -detailed_route -summary > $reports/route_wirelength.rpt
report_design_area
source flow/clock_report.tcl
clock_report $reports/route_clocks.rpt
