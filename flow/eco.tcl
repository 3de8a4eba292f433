set out $::env(FLOW_DIR)
set reports $out/reports
set step $::env(ECO_STEP)
file mkdir $reports

# Detailed routing of a routed database reads every net back, and its first iteration visits the whole
# die: on the unchanged block it passed 12 GB a tenth of the way through. The routing sessions therefore
# hold every net with a wire as special wiring, which the router takes for fixed metal, route only the
# changed nets, and then give the held nets their own wires back. The die is routed in vertical strips,
# a session each to bound the memory, and a strip that leaves markers gets a rerouting session with
# the nets of those markers free.

# The access point catalog is cleared whole, because the router crashed writing access points back
# beside cells that had none.
proc clear_access_points {block} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
        $inst setPinAccessIdx -1
    }
    foreach master [dict values $masters] {
        foreach term [$master getMTerms] {
            foreach pin [$term getMPins] {
                for {set index 0} {$index < 16} {incr index} {
                    $pin clearPinAccess $index
                }
            }
        }
    }
    foreach point [$block getAccessPoints] {
        odb::dbAccessPoint_destroy $point
    }
}

# worst slack and total negative slack by corner, in ps
proc report_slack {file} {
    set channel [open $file w]
    foreach corner {ss ff} {
        set scene [sta::find_scene $corner]
        foreach {check name} {max setup min hold} {
            set worst [sta::format_time [sta::worst_slack_scene $scene $check] 2]
            set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene $check] 2]
            puts $channel "$corner $name worst $worst tns $total"
        }
    }
    close $channel
}

if {$step eq "repair"} {
    set input $::env(LAYOUT_DIR)/final.odb
    source flow/kit.tcl
    source flow/settings.tcl
    set block [ord::get_db_block]
    remove_fillers

    # The finishing stage takes some cells to their RVT twins, whose timing views the kit set-up leaves out.
    foreach corner {ss ff} tag {SS FF} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${tag}_nldm_2*.lib*]] 0]
        }
    }

    # parasitics
    # The repair reads the parasitics that the finishing stage extracted from this database, or those of
    # a sign-off run in SIGNOFF_PARASITICS. It extracts none itself: extraction rewrites every wire in
    # connected order, and the router then reads those wires back broken, with pins not visited and
    # markers on nets that nothing touched (50,507 where 18 stood without it).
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
    } else {
        set spef_ss $::env(LAYOUT_DIR)/final.spef
        set spef_ff $spef_ss
        foreach scene {ss ff} {
            read_spef -corner $scene $spef_ss
        }
    }
    puts "eco: parasitics from $spef_ss and $spef_ff"
    set ::clock_tree_built 1
    read_sdc constraints/murex_dma.flow.sdc
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    report_slack $reports/eco_before.rpt

    # Each net is known by its pins and their cells' places, and each cell by its master and place, so
    # that the nets and cells that the repair changed can be found.
    proc net_pins {} {
        set pins {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set list {}
            foreach pin [$net getITerms] {
                set inst [$pin getInst]
                lappend list "[$inst getName]/[[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
            }
            foreach port [$net getBTerms] {
                lappend list [$port getName]
            }
            dict set pins [$net getName] [lsort $list]
        }
        return $pins
    }
    proc cell_places {} {
        set places {}
        foreach inst [[ord::get_db_block] getInsts] {
            dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        return $places
    }
    set nets_before [net_pins]
    set cells_before [cell_places]

    # unchanged cells held in place
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental

    # repair
    repair_design
    repair_timing -setup -skip_last_gasp
    # Hold repair takes the kit's delay cells, which the flow's bar on the thin xp sizes would leave out:
    # at FF and a light load HB4xp67 gives 28.6 ps against 11.0 for BUFx2, for 1.4 times its area.
    set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
    unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # changed cells and nets, the nets unwired
    set cells {}
    dict for {name place} [cell_places] {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
            lappend cells $name
        }
    }
    set nets_after [net_pins]
    set nets {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![dict exists $nets_after $name]} continue
        if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend nets $name
    }
    puts "eco: [llength $cells] cells changed, [llength $nets] nets to route again"
    set file [open $out/eco_cells.txt w]
    puts $file [join $cells \n]
    close $file
    set file [open $out/eco_nets.txt w]
    puts $file [join $nets \n]
    close $file
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

    # pin access
    # The routing sessions hold most nets as special wiring, for which the router finds no access
    # points, so the catalog of every pin is built here, once.
    clear_access_points $block
    pin_access
    file delete {*}[glob -nocomplain $out/eco_free_*.txt]
    write_db $out/eco.odb

} elseif {$step eq "route" || $step eq "reroute"} {
    set strip $::env(ECO_STRIP)
    if {$step eq "reroute" && ![file exists $out/eco_free_$strip.txt]} {
        puts "eco: strip $strip left no markers"
        exit
    }
    read_db $out/eco.odb
    set_thread_count $::env(FLOW_THREADS)
    set block [ord::get_db_block]
    set strips $::env(ECO_STRIPS)

    # this strip's nets
    # A net belongs to the strip that holds the middle of its pins. The unrouted nets of other strips
    # are special and without guides in this session, so that the router leaves them and their pins
    # alone.
    set file [open $out/eco_nets.txt]
    set names [split [string trim [read $file]] \n]
    close $file
    set strip_width [expr {double([[$block getDieArea] dx]) / $strips}]
    set nets {}
    set waiting {}
    set changed {}
    foreach name $names {
        dict set changed $name 1
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] ne "NULL" || ![llength [$net getGuides]]} continue
        set xs {}
        foreach pin [$net getITerms] {
            set box [[$pin getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        if {min(int($middle / $strip_width) + 1, $strips) == $strip} {
            lappend nets $net
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        }
        lappend waiting $net $guides
        $net clearGuides
        $net setSpecial
    }

    # nets free to move
    # A held wire over a pin of a new cell can cover the only way into it, and the router cannot move
    # it. The rerouting session of a strip therefore frees the nets of the markers that its routing
    # session left. Freeing every net within a micron of a marker as well took one strip from 1 to 46
    # markers and past 12 GB, and freeing them before routing took strip 2 from 10 GB past 12.
    set free {}
    if {$step eq "reroute"} {
        set file [open $out/eco_free_$strip.txt]
        foreach name [split [string trim [read $file]] \n] {
            dict set free $name 1
        }
        close $file
    }

    # nets to hold
    set path_iterator [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set holding {}
    set held {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $free [$net getName]]} continue
        set shapes {}
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                set box [$shape getBox]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend shapes [list $via {*}[$shape getViaXY]]
                } else {
                    lappend shapes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        lappend holding $net $wire $shapes
    }

    # pin access
    # The routing sessions reuse the access points that the repair step found for every pin, since the
    # router finds none for pins of special nets. The router writes back only those of its own nets,
    # and drops the others on cells where it searched again, so a session that finds pins of its nets
    # without one builds the whole catalog again while every net is still routable.
    set missing 0
    foreach net [concat $nets [lmap name [dict keys $free] {$block findNet $name}]] {
        foreach pin [$net getITerms] {
            if {[string match CORE* [[[$pin getInst] getMaster] getType]] && ![llength [$pin getPrefAccessPoints]]} {
                incr missing
            }
        }
    }
    if {$missing > 0} {
        puts "eco: $missing pins without access points, catalog built again"
        clear_access_points $block
        pin_access
    }

    # held nets
    foreach {net wire shapes} $holding {
        # The wire shape type keeps the router from extending each box by half its width.
        set special [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            odb::dbSBox_create $special {*}$shape STRIPE
        }
        # Changed nets keep their guides for a later session; the guides of the others are stale.
        set guides {}
        if {[dict exists $changed [$net getName]]} {
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
            }
        }
        $wire detach
        $net clearGuides
        $net setSpecial
        lappend held $net $wire $guides
    }
    puts "eco: $step $strip, [llength $nets] nets to route, [dict size $free] free, [expr {[llength $held] / 3}] held,\
        [expr {[llength $waiting] / 2}] left to other strips"

    # routing
    # The routing session stops before the rip-up of every routable net at the 17th iteration, which
    # visits the whole die again, and leaves its markers to the rerouting session, which routes few nets
    # and takes the router's full 64 iterations.
    set iterations [expr {$step eq "route" ? 8 : 64}]
    set drc $reports/eco_drc_${step}_$strip.rpt
    detailed_route -output_drc $drc -droute_end_iter $iterations -verbose 1 -no_pin_access
    set markers [detailed_route_num_drvs]

    # held nets given back their wires
    foreach {net wire guides} $held {
        odb::dbNet_destroySWires $net
        $net clearSpecial
        $wire attach $net
        lappend waiting $net $guides
    }
    foreach {net guides} $waiting {
        $net clearSpecial
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
        }
    }
    set unrouted [llength [lmap net $nets {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]]
    puts "eco: $step $strip, $markers router markers, $unrouted nets unrouted"
    if {$step eq "reroute" && ($markers > 0 || $unrouted > 0)} {
        error "eco: strip $strip left $markers router markers and $unrouted unrouted nets ($drc)"
    }
    if {$markers > 0 || $unrouted > 0} {
        set file [open $drc]
        set report [read $file]
        close $file
        set file [open $out/eco_free_$strip.txt w]
        foreach name [lsort -unique [regexp -all -inline -- {net:\S+} $report]] {
            set net [$block findNet [string range $name 4 end]]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                puts $file [$net getName]
            }
        }
        close $file
    }
    write_db $out/eco.odb

} elseif {$step eq "finish"} {
    set input $out/eco.odb
    source flow/kit.tcl
    source flow/settings.tcl
    set block [ord::get_db_block]
    foreach corner {ss ff} tag {SS FF} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${tag}_nldm_2*.lib*]] 0]
        }
    }

    # every changed net routed
    set file [open $out/eco_nets.txt]
    set names [split [string trim [read $file]] \n]
    close $file
    set unrouted {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getGuides]] && [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    if {[llength $unrouted]} {
        error "eco: [llength $unrouted] nets unrouted: [lrange $unrouted 0 9]"
    }

    # fill
    # the hold swaps of the finishing stage left RVT cells, which take RVT fillers beside them
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
    global_connect
    check_placement -verbose
    check_antennas -report_file $reports/eco_antennas.rpt
    # The router's checker over the whole block ran out of memory (49 GB) in the finishing stage, so the
    # markers are those of each strip's last routing iteration, and sign-off runs the checker afresh.
    write_db $out/final.odb
    write_def $out/final.def
    write_verilog $out/final.v

    # timing on extracted parasitics
    # The kit has one set of rules, so both corners read the same parasitics.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/final.spef
    # a fixed date line in place of the time of writing, for a repeatable build
    exec sh flow/spef_date.sh $out/final.spef >@ stdout
    foreach scene {ss ff} {
        read_spef -corner $scene $out/final.spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/murex_dma.flow.sdc
    report_slack $reports/eco_after.rpt
    report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/eco_paths.rpt
    report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/eco_hold_paths.rpt
    source flow/clock_report.tcl
    clock_report $reports/eco_clocks.rpt

    # layout and picture, with the RVT cells' layouts beside the kit's own flavours
    set stream_kit $out/stream_kit
    file delete -force $stream_kit
    file mkdir $stream_kit/lef $stream_kit/gds
    foreach file [concat [glob $kit/lef/*.lef] [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]] {
        file link -symbolic $stream_kit/lef/[file tail $file] [file normalize $file]
    }
    foreach file [concat [glob $kit/gds/*.gds] [list $platform/gds/asap7sc7p5t_28_R_220121a.gds]] {
        file link -symbolic $stream_kit/gds/[file tail $file] [file normalize $file]
    }
    exec $::env(PYTHON_EXE) flow/stream.py $stream_kit $platform $out/final.def $out/final.gds >@ stdout 2>@ stderr
    exec -ignorestderr $::env(PYTHON_EXE) scripts/layout_image.py $kit $out/final.def $reports/final_full.png
    exec convert $reports/final_full.png -resize 800x600 -define png:exclude-chunks=date,time PNG8:$reports/final.png
    file delete $reports/final_full.png
}
