yosys -import

set top murex_dma
set kit $::env(KIT_DIR)
set out $::env(FLOW_DIR)
set reports $out/reports
file mkdir $reports
set period 1250

# libraries
set lvt_libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend lvt_libs $kit/lib/asap7sc7p5t_${group}_LVT_SS.lib
}
set liberty_args {}
foreach lib $lvt_libs {
    read_liberty -lib $lib
    lappend liberty_args -liberty $lib
}
set macros [open $kit/macros.txt]
foreach line [split [string trim [read $macros]] "\n"] {
    read_liberty -lib $kit/[lindex $line 2]
}
close $macros

# design
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top
chformal -remove
delete {t:$scopeinfo} {t:$print}

# coarse, per unit
# Registers stay out of memory read ports. Merged into one, a register is rebuilt by the memory mapper
# under a generated name, and sign-off's comparison with the RTL then finds no partner for it.
# State machines keep the RTL's encoding (-nofsm): the one that the FSM pass recoded, the ring bridge's
# core_state, from two binary bits to three one-hot bits, left a flip-flop without an RTL partner
# (bridge.core_state[2]_reg) in one of three sign-off runs on the same layout, and 87 registers behind
# it unproved. With the RTL's encoding each state bit keeps its name and is proved by name.
synth -top $top -run :fine -nordff -nofsm
design -save coarse

# cell count per unit, quick map
synth -top $top -run fine:check -noabc
dfflibmap -liberty $kit/lib/asap7sc7p5t_SEQ_LVT_SS.lib -dont_use *DFFHQx4* -dont_use *ASRHQN*
abc {*}$liberty_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge
tee -o $reports/synth_units.txt stat -top $top {*}$liberty_args
design -load coarse

# flat
flatten
synth -top $top -run fine:check -noabc -extra-map +/choices/kogge-stone.v
opt -full

# clock gates on enable groups
# A flop whose synchronous reset wins over its enable is turned into one whose enable wins, with the reset
# folded into the enable, so the gate opens during reset as the clocking rules ask.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 -cell {$_DFFE_PN_} 01 \
    -cell {$_SDFF_PN0_} 01 -cell {$_SDFF_PN1_} 01 -cell {$_SDFF_PP0_} 01 -cell {$_SDFF_PP1_} 01 \
    -cell {$_SDFFCE_PN0P_} 01 -cell {$_SDFFCE_PN1P_} 01 -cell {$_SDFFCE_PP0P_} 01 -cell {$_SDFFCE_PP1P_} 01 \
    -cell {$_SDFFCE_PN0N_} 01 -cell {$_SDFFCE_PN1N_} 01 -cell {$_SDFFCE_PP0N_} 01 -cell {$_SDFFCE_PP1N_} 01 \
    -cell {$_DFF_N_} 01
opt_merge
opt_clean
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# register names
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops, DFFHQx4 has no scan twin
dfflibmap -liberty $kit/lib/asap7sc7p5t_SEQ_LVT_SS.lib -dont_use *DFFHQx4* -dont_use *ASRHQN*
opt
setundef -zero

# logic, LVT only; timing repair after placement swaps critical cells to SLVT
# ABC maps for delay without buffering or sizing, which repair_design does later on placed wires.
abc -D $period {*}$liberty_args \
    -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use *DFF*

# netlist
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v
