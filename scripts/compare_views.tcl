# sta -no_init -exit scripts/compare_views.tcl, from the project root after make views, with LAYOUT_DIR,
# VIEW_CORNER (ss, tt or ff), VIEW_MODE (func or shift), KIT_DIR and FLOW_HOME set. Figures in ps.
set layout $::env(LAYOUT_DIR)
set views $layout/views
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set kit $::env(KIT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get {ss SS tt TT ff FF} $corner]
set side [expr {[info exists ::env(COMPARE_SIDE)] ? $::env(COMPARE_SIDE) : "flat"}]

# ports of each interface
set inputs {m0_axi_arready m0_axi_wready m0_axi_rvalid m0_axi_rdata[0] m0_axi_rdata[127] evt[0] evt[63]
            ring_in_data[0] ring_in_frame}
set outputs {m0_axi_arvalid m0_axi_araddr[39] m0_axi_wvalid m0_axi_wdata[0] m0_axi_wdata[127] m0_axi_rready
             irq_done[0] irq_error ring_out_data[0] ring_out_frame}
if {$mode eq "shift"} {
    lappend inputs scan_in[0] scan_in[15]
    lappend outputs scan_out[0] scan_out[15]
}
set ring_ports {ring_in_data[0] ring_in_frame ring_out_data[0] ring_out_frame scan_in[15] scan_out[15]}

# the block flat, or its model inside a wrapper of the same ports
foreach vt {LVT SLVT} {
    read_liberty $kit/lib/asap7sc7p5t_INVBUF_${vt}_${tag}.lib
}
if {$side eq "flat"} {
    # OpenSTA drops the clock gates' falling clock arc under its condition (ENA) + (!ENA * SE) where
    # scan_en is held high, which would leave every gated register untimed. The flat side reads a
    # run-time copy of the sequential views without that condition.
    foreach vt {LVT SLVT} {
        foreach group {AO OA SIMPLE} {
            read_liberty $kit/lib/asap7sc7p5t_${group}_${vt}_${tag}.lib
        }
        set channel [open $kit/lib/asap7sc7p5t_SEQ_${vt}_${tag}.lib r]
        set text [read $channel]
        close $channel
        regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text
        set sequential $layout/views_work/compare_SEQ_${vt}_$tag.lib
        set channel [open $sequential w]
        puts -nonewline $channel $text
        close $channel
        read_liberty $sequential
    }
    set macro_list [open $kit/macros.txt]
    foreach view [split [string trim [read $macro_list]] "\n"] {
        read_liberty $kit/[lindex $view 2]
    }
    close $macro_list
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_verilog $views/murex_dma.v
    link_design murex_dma
    read_spef $views/murex_dma_$corner.spef
} else {
    read_liberty $views/murex_dma_$corner.lib
    set netlist [open $views/murex_dma.v r]
    set header [read $netlist 200000]
    close $netlist
    regexp {module murex_dma \(([^;]*)\);} $header -> names
    set names [lmap name [split $names ","] { string trim $name }]
    set wrapper $layout/views_work/compare_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module wrapper ([join $names ", "]);"
    foreach line [split $header "\n"] {
        if {[regexp {^\s*(input|output)\s} $line]} { puts $channel $line }
    }
    puts $channel " murex_dma block ([join [lmap name $names { format ".%s(%s)" $name $name }] ", "]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design wrapper
}

# One long period for both clocks, no uncertainty and ports at the clock edge, so that each input's
# setup and hold and each output's delay read straight from the slack.
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $period [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
set_load 5 [get_ports $outputs]
foreach port [concat $inputs $outputs] {
    set clock [expr {$port in $ring_ports ? "ring_clk" : "clk"}]
    if {$port in $inputs} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

proc slack {side args} {
    set ends [find_timing_paths -path_delay $side {*}$args]
    if {![llength $ends]} { return "" }
    return [get_property [lindex $ends 0] slack]
}

# First with ideal port edges and no derate, as the models are written, then with the ports' driver
# and the on-chip variation of the sign-off constraints.
set rows {}
foreach condition {ideal signoff} {
    if {$condition eq "signoff"} {
        set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
        set_timing_derate -early 0.95 -cell_delay
        set_timing_derate -late 1.05 -cell_delay
        set_timing_derate -early 0.95 -net_delay
        set_timing_derate -late 1.05 -net_delay
    }
    foreach port $inputs {
        set setup [slack max -from [get_ports $port]]
        set hold [slack min -from [get_ports $port]]
        lappend rows [list $condition $port setup [expr {$setup eq "" ? "-" : $period - $setup}]]
        lappend rows [list $condition $port hold [expr {$hold eq "" ? "-" : -$hold}]]
    }
    foreach port $outputs {
        set late [slack max -to [get_ports $port]]
        set early [slack min -to [get_ports $port]]
        lappend rows [list $condition $port clock_to_output_max [expr {$late eq "" ? "-" : $period - $late}]]
        lappend rows [list $condition $port clock_to_output_min [expr {$early eq "" ? "-" : $early}]]
    }
}

if {$side ne "flat"} {
    foreach row $rows { puts "compare: $row" }
    exit
}

# the model's side in a session of its own, then the table
set ::env(COMPARE_SIDE) model
set model {}
foreach line [split [exec sta -no_init -exit [info script] 2>@ stderr] "\n"] {
    if {[regexp {^compare: (.*)$} $line -> row]} { dict set model [lrange $row 0 2] [lindex $row 3] }
}
puts [format "%-8s %-20s %-20s %9s %9s %9s" condition port figure flat model difference]
foreach row $rows {
    lassign $row condition port figure flat
    if {![dict exists $model [list $condition $port $figure]]} { error "compare_views: no model figure for $row" }
    set other [dict get $model [list $condition $port $figure]]
    if {$flat eq "-" || $other eq "-"} {
        set difference [expr {$flat eq $other ? "-" : "missing"}]
        set flat_text $flat
        set model_text $other
    } else {
        set difference [format %.1f [expr {$other - $flat}]]
        set flat_text [format %.1f $flat]
        set model_text [format %.1f $other]
    }
    puts [format "%-8s %-20s %-20s %9s %9s %9s" $condition $port $figure $flat_text $model_text $difference]
}
