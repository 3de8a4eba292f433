set out $::env(FLOW_DIR)
set kit $::env(KIT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set views $out/views
file mkdir $views
set_thread_count $::env(FLOW_THREADS)

# physical views
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set macro_list [open $kit/macros.txt]
set macro_views [split [string trim [read $macro_list]] "\n"]
close $macro_list
foreach view $macro_views {
    read_lef $kit/[lindex $view 1]
}
source $platform/liberty_suppressions.tcl

# timing views of one corner
# With several corners in one session the fast view takes the slow clock-to-output, so each corner's
# view is written in a session of its own. Without a corner this session writes the layout views.
set tag [dict get {ss SS tt TT ff FF {} SS} $corner]
foreach vt {LVT SLVT} {
    foreach group {INVBUF AO OA SIMPLE SEQ} {
        read_liberty $kit/lib/asap7sc7p5t_${group}_${vt}_${tag}.lib
    }
}
foreach view $macro_views {
    read_liberty $kit/[lindex $view 2]
}
# The hold ECO may take cells to their RVT twins, read from the platform.
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${tag}_nldm_2*.lib.gz]] 0]
}
read_db $out/final.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

if {$corner eq ""} {
    # abstract, netlist, parasitics, constraints
    write_abstract_lef -bloat_occupied_layers $views/murex_dma.lef
    write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $views/murex_dma.v
    write_spef $views/murex_dma.spef
    foreach sdc [glob constraints/murex_dma.*.sdc] {
        file copy -force $sdc $views/
    }
    exit
}

# Liberty from the functional constraints, without the ports' driving cell
# write_timing_model would count that cell into every arc, so the command is made to do nothing while
# the constraints are read.
rename set_driving_cell set_driving_cell_from_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/murex_dma.func.sdc
write_timing_model -library_name murex_dma_$corner -cell_name murex_dma $views/murex_dma_$corner.lib
