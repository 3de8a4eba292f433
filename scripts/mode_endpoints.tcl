# openroad -no_init -exit scripts/mode_endpoints.tcl, from the project root, with KIT_DIR, FLOW_HOME,
# LAYOUT_DB, MODE (an SDC file) and optionally LAYOUT_SPEF set: the setup and hold endpoints of one mode at
# SS that have a finite slack, by pin kind (D, SI, SE, ENA of the clock gates, ports, other).
set kit $::env(KIT_DIR)
set layout $::env(LAYOUT_DB)
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_list [open $kit/macros.txt]
set macro_views [split [string trim [read $macro_list]] "\n"]
close $macro_list
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach view $macro_views { read_lef $kit/[lindex $view 1] }
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
    foreach group {INVBUF AO OA SIMPLE SEQ} {
        read_liberty $kit/lib/asap7sc7p5t_${group}_${vt}_SS.lib
    }
}
foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib.gz]] 0]
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach view $macro_views { read_liberty $kit/[lindex $view 2] }
read_db $layout
if {[info exists ::env(LAYOUT_SPEF)]} { read_spef $::env(LAYOUT_SPEF) }
set ::clock_tree_built 1

set mode $::env(MODE)
read_sdc $mode
set_propagated_clock [all_clocks]
set counts [dict create]
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    set kind [expr {[string first / $name] < 0 ? "port" : [lindex [split $name /] end]}]
    if {$kind ni {port D SI SE ENA}} {
        set kind other
    }
    foreach check {max min} {
        set slack [get_property $pin slack_$check]
        set timed [expr {$slack ne "" && abs($slack) < 1e20}]
        dict incr counts "$check,$kind,[expr {$timed ? "timed" : "untimed"}]"
        if {!$timed && $kind eq "other"} {
            puts "mode_endpoints_untimed: $check $name"
        }
    }
}
foreach key [lsort [dict keys $counts]] {
    puts "mode_endpoints: [file tail $mode] $key [dict get $counts $key]"
}
