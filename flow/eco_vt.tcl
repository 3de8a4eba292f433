# Swaps to Vt twins of the same footprint, pins and metal, made on the routed database with no timing
# views loaded, then the database, netlist and layout written. No cell moves and no wire changes. The
# lists come from flow/hold_vt.tcl and flow/setup_vt.tcl in the finishing stage, or from flow/eco_vt.py
# after a sign-off run.
set out $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set kit $::env(KIT_DIR)
read_db $::env(LAYOUT_DIR)/final.odb
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set block [ord::get_db_block]
# VT_LIST names one list or several, made in the order given
set count 0
foreach list_file $::env(VT_LIST) {
  set list [open $list_file r]
  while {[gets $list line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} { error "eco_vt: $name is not in the database" }
    if {[[$inst getMaster] getName] ne $old} { error "eco_vt: $name is [[$inst getMaster] getName], not $old" }
    set master [[ord::get_db] findMaster $new]
    if {$master eq "NULL"} { error "eco_vt: no master $new" }
    $inst swapMaster $master
    incr count
  }
  close $list
}
puts "eco_vt: $count cells taken to their twins"
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# layout, with the RVT cells' layouts beside the kit's own flavours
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
