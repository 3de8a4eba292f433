set out $::env(FLOW_DIR)
set input $out/route.odb
source flow/kit.tcl
source flow/settings.tcl
set reports $out/reports

# fill
# Decap cells carry M1 obstructions that can break spacing to the routed wires, so the rows are
# filled with plain filler cells only.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# global_connect skips dont_touch instances, so the spare gates and ties (flow/spares.tcl) kept their
# supply pins off VDD and VSS from the placement stage on, where the rails already cover them; on the
# first layout of release 1.1 sign-off's grid check found 1,378 such pins. They are freed for the
# connection and set dont_touch again.
set held [lmap inst [[ord::get_db_block] getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
    $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}
puts "finish: [llength $held] dont_touch cells tied to the supplies"
check_placement -verbose

# final checks
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $reports/final_grid_$net.rpt
}
check_antennas -report_file $reports/final_antennas.rpt
# The router's checker over the whole block took 49 GB and was ended by the kernel, so the markers are
# those that detailed routing reports at its last iteration, and sign-off runs the checker afresh.

# database, netlist
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# timing on extracted parasitics
set ::clock_tree_built 1
# The kit has one set of rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
# a fixed date line in place of the time of writing, for a repeatable build
exec sh flow/spef_date.sh $out/final.spef >@ stdout
foreach scene {ss ff} {
    read_spef -corner $scene $out/final.spef
}
read_sdc constraints/murex_dma.flow.sdc
report_worst_slack -max > $reports/final_repair.rpt
report_worst_slack -min >> $reports/final_repair.rpt
report_tns -min >> $reports/final_repair.rpt

# hold repair by slower twins
# The routed hold slack at FF is within 0.1 ps of sign-off's here, while the global route's estimate
# loses up to 8.5 ps on 1% of endpoints, so the last hold misses are mended on these parasitics.
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach corner {ss ff} tag {SS FF} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${tag}_nldm_2*.lib*]] 0]
    }
}
source flow/hold_vt.tcl
repair_hold_vt 4 $reports/final_hold_vt.txt
report_worst_slack -max >> $reports/final_repair.rpt
report_worst_slack -min >> $reports/final_repair.rpt
report_tns -min >> $reports/final_repair.rpt

# setup repair by faster twins
# Sign-off read setup 5.3 ps worse than these parasitics on the closing layout of the make signoff of
# commit 85eed34 (+5.2 against +10.5 ps), so paths under 10 ps at SS take faster twins, while hold keeps
# its 4 ps. flow/eco_vt.tcl makes these swaps after the hold swaps.
source flow/setup_vt.tcl
repair_setup_vt 10 4 $reports/final_setup_vt.txt
report_worst_slack -max >> $reports/final_repair.rpt
report_worst_slack -min >> $reports/final_repair.rpt
report_tns -max >> $reports/final_repair.rpt

# slew repair by faster twins
# Liberty's max_transition binds at SS. Drivers of nets whose loads break it take their faster twin,
# while hold keeps its 4 ps; flow/eco_vt.tcl makes these swaps after the hold and setup swaps.
source flow/slew_vt.tcl
repair_slew_vt 4 $reports/final_slew_vt.txt
report_worst_slack -max >> $reports/final_repair.rpt
report_worst_slack -min >> $reports/final_repair.rpt

report_worst_slack -max > $reports/final_wns.rpt
report_tns -max >> $reports/final_wns.rpt
report_worst_slack -min >> $reports/final_wns.rpt
report_tns -min >> $reports/final_wns.rpt
report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/final_paths.rpt
report_checks -path_delay max -scenes ss -fields {slew cap fanout} >> $reports/final_paths.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/final_hold_paths.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 -format end >> $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_clock_skew -setup > $reports/final_skew.rpt
report_clock_skew -hold >> $reports/final_skew.rpt
report_wire_length -detailed_route -summary > $reports/final_wirelength.rpt
report_design_area
report_cell_usage -verbose -file $reports/final_cells.rpt
source flow/clock_report.tcl
clock_report $reports/final_clocks.rpt

# picture
# flow/eco_vt.tcl makes the swaps on final.odb and streams the layout.
exec -ignorestderr $::env(PYTHON_EXE) scripts/layout_image.py $kit $out/final.def $reports/final_full.png
exec convert $reports/final_full.png -resize 800x600 -define png:exclude-chunks=date,time PNG8:$reports/final.png
file delete $reports/final_full.png
