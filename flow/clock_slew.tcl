# Clock-pin slew of a stage's layout at the typical corner, where sign-off bounds it at 60 ps.
# The flow holds it to the plan's leaf target (the plan, section Clock structure): every clock pin of
# both clocks, of the clock gates and of the macros. After the tree the wires are estimated as the
# tree stage estimates them; after routing the layout is extracted with the kit's rules and via
# resistances. The stage fails, and the flow stops, where a pin reads over the target or a clock pin
# has no slew.
#   SLEW_DB      the stage's database
#   SLEW_REPORT  the report to write
#   SLEW_LIMIT   the target in ps
#   SLEW_WIRES   estimate (after the tree) or extract (after routing)
set kit $::env(KIT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set limit $::env(SLEW_LIMIT)
set wires $::env(SLEW_WIRES)
set_thread_count $::env(FLOW_THREADS)

read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set macro_list [open $kit/macros.txt]
set macro_views [split [string trim [read $macro_list]] "\n"]
close $macro_list
foreach view $macro_views {
    read_lef $kit/[lindex $view 1]
}
# The finishing stage and the hold ECO may take cells to their RVT twins, read from the platform.
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
source $platform/liberty_suppressions.tcl

define_corners tt
foreach vt {LVT SLVT} {
    foreach group {INVBUF AO OA SIMPLE SEQ} {
        read_liberty -corner tt $kit/lib/asap7sc7p5t_${group}_${vt}_TT.lib
    }
}
foreach group {INVBUF AO OA SIMPLE} {
    read_liberty -corner tt [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_TT_nldm_2*.lib.gz] 0]
}
read_liberty -corner tt [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_2*.lib] 0]
foreach view $macro_views {
    read_liberty -corner tt $kit/[lindex $view 2]
}
read_db $::env(SLEW_DB)

set ::clock_tree_built 1
read_sdc constraints/murex_dma.func.sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
if {$wires eq "estimate"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {$wires eq "extract"} {
    # the kit's via resistances in ohms, which the technology LEF leaves out
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $::env(SLEW_REPORT)].spef
    write_spef $spef
    read_spef -corner tt $spef
    file delete $spef
} else {
    puts "clock_slew: SLEW_WIRES is '$wires', not estimate or extract"
    exit 1
}

# every clock pin, in the order of its name
set slews {}
set missing {}
foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        lappend missing $name
        continue
    }
    lappend slews [list $name [expr {$slew}]]
}
set slews [lsort -real -decreasing -index 1 [lsort -index 0 $slews]]
set over [llength [lmap entry $slews {expr {[lindex $entry 1] > $limit ? 1 : [continue]}}]]

set record [open $::env(SLEW_REPORT) w]
puts $record "# clock-pin slew at TT, wires $wires, target $limit ps (flow/clock_slew.tcl)"
puts $record "clock_pins [llength $slews] without_slew [llength $missing] over_target $over"
if {[llength $slews]} {
    lassign [lindex $slews 0] name slew
    puts $record [format "worst_slew_ps %.1f %s" $slew $name]
}
foreach entry [lrange $slews 0 19] {
    puts $record [format "  %.1f %s" [lindex $entry 1] [lindex $entry 0]]
}
foreach name [lrange $missing 0 19] {
    puts $record "  no slew: $name"
}
close $record
puts [exec cat $::env(SLEW_REPORT)]

if {[llength $slews] == 0 || [llength $missing] || $over} {
    puts "clock_slew: FAIL, [llength $slews] pins measured, [llength $missing] without a slew, $over over $limit ps"
    exit 1
}
puts "clock_slew: pass, worst [format %.1f [lindex $slews 0 1]] ps against $limit ps"
