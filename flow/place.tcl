set out $::env(FLOW_DIR)
set input $out/stitch.odb
source flow/kit.tcl
source flow/settings.tcl
set reports $out/reports

# spare cells, after global placement and ahead of any repair (the plan, section Spare cells)
source flow/spares.tcl
spares::insert $reports/place_spares.rpt

# constraints
read_sdc constraints/murex_dma.flow.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# port buffers
# Each input port but the clocks drives one buffer beside its pin, so that the port's load and the
# wire behind it are the block's own, whatever logic the port feeds.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L

# electrical repair
repair_design

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp

# legal placement
# The flow's own mirroring, in the order of the cells' names, stands in for optimize_mirroring, which
# orders its work by the nets' addresses in memory: two runs on one database mirrored 19,253 to 19,255
# cells (the plan, section Repeatable build). It comes last, since detailed_placement resets each
# cell's orientation to its row's.
detailed_placement
source flow/mirror.tcl
mirror::run
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
# With both corners loaded, the worst setup slack is the slow corner's and the worst hold slack the fast one's.
report_worst_slack -max > $reports/place_wns.rpt
report_tns -max >> $reports/place_wns.rpt
report_worst_slack -min > $reports/place_hold.rpt
report_tns -min >> $reports/place_hold.rpt
report_checks -path_delay max -corner ss -group_path_count 20 -format end > $reports/place_paths.rpt
report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} >> $reports/place_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format end > $reports/place_hold_paths.rpt
report_design_area > $reports/place_area.rpt
report_cell_usage -verbose -file $reports/place_cells.rpt
write_def $out/place.def
write_db $out/place.odb

# picture
exec -ignorestderr $::env(PYTHON_EXE) scripts/layout_image.py $::env(KIT_DIR) $out/place.def $reports/place.png
