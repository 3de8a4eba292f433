# Murex-DMA

Murex-DMA is the event-triggered parameter-set DMA controller of a baseband DSP SoC, one instance per DSP cluster. Sixty-four event inputs select channels, four priority queues feed a parameter processor that reads a 256-bit three-dimensional parameter set from four 128x64 SRAM banks in one cycle, and four transfer controllers move the data over their own AXI4 master ports (40-bit addresses, 128-bit data, 16 outstanding reads by ID, byte realignment). Registers and the parameter RAM are reached over a byte-wide register ring in its own clock domain. The block is built flat as `murex_dma` on ASAP7 with the core clock at 1.25 ns at the slow corner.

<img src="runs/final_release_1_1.png" width="480" alt="routed murex_dma release 1.1: parameter RAM at the centre, FIFO macro pairs on the north and east edges">

## Targets and results

This is release 1.1 (`doc/release.rst`), commit c7b07dc, the frozen RTL in the frozen outline with a build that repeats (every stage output equal but three databases that differ in the order of their pin-access records), a clock leaf slew target of 54 ps at TT and spare cells for metal-only fixes. The commits after it change documents and records only. Its figures come from `make signoff` of commit c7b07dc in a clean clone with an empty `build/` folder (build C, 14 back-end threads, 12 cores for sign-off, on an AMD EPYC machine of 15 cores and 47 GiB), recorded in `runs/release_1_1.rst`: sign-off run 19 on the flow's own layout, recorded in `runs/signoff.csv`, sign-off run 20 with the release bars on the same layout, and the own checks on that layout. The views were released from build A, a first build of the same scripts (commit bab0103, whose scripts differ only in writing dates into the GDS and SPEF files). Every stage's output of build C equals build A's byte for byte, the GDS, SPEF, DEF, netlists and views included, but the route and finishing stages' databases (`grt.odb`, `route.odb`, `final.odb`), which hold the same layout and differ in the order of their pin-access records. Every timing and power figure that involves an SRAM macro rests on the typical-only macro views with a 10% derate, so it is an estimate.

**Signed off: SIGNOFF PASS from a clean build of the release commit.** Build C gave SIGNOFF PASS in its recorded run 19 (29 checks passed, the record written, equal to that of build B's run 17 of commit bab0103) and in its release run 20 (30 checks passed, its figures equal to the record), and every own check passed on its layout. The released LEF and Liberty models, built from build A, equal build C's (`rebuilt`, 4 of 4). `signoff/pending` is empty.

**Release 1.0 did not rebuild.** A later `make signoff` of commit c405e49, whose flow equals that of release 1.0 (commit 0266d9f), in a fresh clone with an empty build folder and 14 back-end threads, on a machine of the same kind (15 cores, 48 GB), took 1 h 55 min and exited 2: its recorded run and its `--release` run both gave SIGNOFF FAIL, each failing two checks. `rebuilt` passed 1 of 4 items: the SS, TT and FF models differ from the released ones in 2,091, 1,911 and 1,793 entries (for example `m0_axi_arready` rise constraint -30.67 against -29.14 ps at SS), the LEF is equal. `clocks` passed 14 of 16 items: the clock-pin slew read 62.29 ps at TT against 60 ps at `completion.null_bits[28]_reg/CLK` in both modes, 5 of 14,537 pins over. Every other check and own check passed. That build's databases equal the release builds' up to placement and part at the tree stage, whose `optimize_mirroring` orders its work by the nets' addresses in memory; two runs of the 1.0 tree stage on one placement database here were equal after every step before it and different after it. So release 1.0's statement that a clean build of its commit gives SIGNOFF PASS held for the project's two builds only. Release 1.1 replaces both calls with the flow's own mirroring in the order of the cells' names.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Transfer controller throughput | at least 0.95 beats a cycle | 1.000 | sign-off run 19, bench `test=workload` |
| Event to request latency | at most 7 cycles | 6 | sign-off run 19, bench `test=latency` |
| Submission interval | at most 2.0 cycles | 2.000 | sign-off run 19, bench `test=latency` |
| Set read to write-back | at most 4 cycles | 3 on every set access | sign-off run 19, every bench run |
| Coverage | 90% of lines and branches | 99.0% and 98.8% | sign-off run 19 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | sign-off run 19 |
| Setup at SS, 1.25 ns | 0 | +42.3 ps (functional), +1.09 ns (shift) | sign-off run 19 |
| Hold at SS, TT and FF | 0 | +15.6, +8.7 and +3.9 ps, both modes | sign-off run 19 |
| Clock-pin slew | 60 ps at TT; plan's leaf target 54 ps | 35.6 ps (59.7 ps on release 1.0) | sign-off run 19; the flow's own TT check reads the same after routing |
| Port register skew | 62.5 ps | 26.0 ps | sign-off run 19 |
| Clock insertion and skew at SS | plan: under 300 ps mean, 70 ps | mean 283.6 ps, registers from 256.1 to 319.8 ps, gated-to-free gap 8.0 ps | the project's clock report of the flow's layout |
| Hold cells | plan: 3,500 | 3,812 (3,765 on release 1.0), 56% of them on scan steps | cell census and `scripts/hold_cells.tcl` of the flow's layout |
| Spare cells | about 1% of the placed cells, every unit | 53 groups of 13 kinds: 689 spare cells and 53 ties (1.07%), each register within 20.5 to 43.7 um of a group of its unit | own checks (spare cells) |
| Repeatable build | any clean build gives the released layout | every stage's output of build C equal to build A's byte for byte, the GDS, SPEF, DEF, netlists and views included, but `grt.odb`, `route.odb` and `final.odb`: same layout, pin-access records in another order (not met) | `runs/release_1_1.rst` |
| Outline | 174.64 x 130.98 um die, 22,875 um2 at most | 174.64 x 130.98 um (22,874 um2), 54.9% at synthesis, 67.0% placed | sign-off run 19, floorplan check |
| Cells | about 50,000 | 69,028 placed and 742 spare cells (59,561 synthesized) | cell census of the flow's layout |
| SRAM macros, no withdrawn shape | 12 | 4 `fakeram7_128x64`, 8 `fakeregfile_64x64`, no withdrawn shape in the final netlist | own checks |
| SLVT share | at most 32% | 0.25% (171 SLVT cells, and 110 RVT of the hold swaps) | own checks (Vt mix) |
| Static IR drop | at most 3% per rail, 2 mW a macro | 1.66% (11.6 mV) on VSS, 1.53% on VDD | sign-off run 19 |
| Routing, DRC, LVS | clean | 0 router markers and 0 opens; kit deck clean on every window that it drew: 230 of the 252 windows in the union of 13 clean draws (91.3%), the 22 others over the SRAM macros but three; LVS by tracing, clean | sign-off runs 19 and 20, drc runs with seeds 1 to 6, 10, 13, 15, 16, 20 and 21 |
| RTL against the final netlist | equal | `rtl` passed; `equiv` proves the final netlist equal to the synthesized one, spares in | sign-off runs 19 and 20 |
| Released views equal a fresh build | equal | equal: the LEF and the SS, TT and FF models of build C equal the released ones | sign-off runs 19 and 20 |
| Ports | each input and output buffered | 656 inputs and 16 scan outputs buffered | sign-off run 19 |
| Scan shift, 16 chains | every chain flushes | pass, 16 chains, 14,537 flip-flops; 53 spare flip-flops outside them | own checks (scan flush, floorplan and scan) |
| Four-state reset | no control output unknown | pass on the synthesized and the final netlist | own checks (four-state reset) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in run 19 (29 checks, recorded) and in run 20 with the release bars (30 checks, record 19 of 19 equal) | sign-off runs 19 and 20 |

## Status

Closed: the specification, plan, rebank note and review table (`doc/`), the full-size RTL, the bench with its figures met, the Murphi models (`make model`), and the flow from RTL to GDS with a designed floorplan, power grid, scan and clock structure. Release 1.1 adds three things. The build repeats: the flow's own mirroring in the order of the cells' names replaces `optimize_mirroring`, whose order followed memory addresses, the placement and tree stages were each run twice on one input with equal outputs, the GDS, SPEF and picture writers no longer stamp the time of writing, and the two builds of the release commit are equal at every stage, byte for byte, but for the order of the pin-access records in the route and finishing stages' databases. The clock leaves are sized for a target of 54 ps at TT, which the flow checks after the tree, after routing and after finishing: the worst clock pin reads 35.6 ps at TT against 59.7 ps on release 1.0, with the mean insertion at 283.6 ps at SS. The base layers carry 53 groups of spare cells of 13 kinds for metal-only fixes (`doc/integration.rst`, section Spare cells), with which `structure`, `equiv`, `rtl` and `gatesim` pass. Hold, setup and slew are closed in the flow, last by Vt twins of the same footprint on the finishing stage's parasitics; `make signoff` runs the hold ECO and a second recorded run only where the first run misses hold, which it did not. `signoff/pending` is empty.

Open:
- Hold cells number 3,812, above the plan's 3,500 and the aim of fewer than 3,000. 2,125 of them stand on scan steps, 594 of those added at the global route stage, where the routed clock arrivals differ from those by which the tree stage ordered the chains (the plan, section Clock structure). A walk of the chains on the global route's arrivals was not tried.
- Sign-off's DRC deck has seen 230 of the release layout's 252 windows over 13 clean runs (sign-off run 19, which drew the same windows as run 17, and drc runs with seeds 1 to 6, 10, 13, 15, 16, 20 and 21); the other 22, over the macros but three, have not been checked by it (`runs/release_1_1.rst`, section DRC windows).
- The build does not yet repeat byte for byte: the route stage's databases (`grt.odb`, `route.odb`, and `final.odb` after them) hold the same layout in every build, but the pin-access records that the setup repair adds for the cells it takes to SLVT come in an order that follows the run (two runs of the route stage's first steps on one input differed there, as did builds A and C, while builds A and B had agreed). The DEF, guides, parasitics, netlists, GDS and views are equal (`runs/release_1_1.rst`, section Pin-access records). Pinning that order changes the route stage and needs two more builds.
- The margins at FF are thin: hold +3.9 ps, closed in the finishing stage by Vt twins. Setup at SS is +42.3 ps and the clock-pin slew 35.6 ps against 60 ps.
- No metal-only fix has been made with the spare cells yet, the routing ECO (`make eco`) has not been run on the 1.1 layout, and no sign-off run has judged an ECO layout. The spare gates' supply pins are tied only in the finishing stage, since `global_connect` skips `dont_touch` cells; the placement, tree and route databases have them open under the rails.
- A development sign-off run on the layout of commit d03527b (release 1.0's development) failed `rtl` with 362 RTL registers without a partner; it has not been seen since, and its cause is not found.
- Mutants 12 (a controller clock gate's scan enable stuck at 1) and 94 (the ring bridge's `request_seen_low` stuck at 0) survive; no bench run tells them apart from the design yet.

`make signoff` rebuilds everything from a clean checkout: the flow to the routed layout and its views, a recorded sign-off run, the hold ECO and a second run only where the first misses hold, a last sign-off run with the release bars, and the own checks. On this machine build C's flow took 2 h 28 min from synthesis to the views, beside other runs (routing 88 min and 28.5 GB; no other stage over 3.3 GB); sign-off runs 19 and 20 took 67.6 and 45.5 minutes on 12 cores beside other runs (26.4 and 23.9 for build B's runs 17 and 18), with 24.3 and 24.5 GB in all their processes at the peak (8.3 GB the largest); the whole `make signoff` took 4 h 30 min with 28.5 GB at its peak (memory as the flow counts it, in units of 10^6 kB).

## RTL freeze

The RTL is frozen. The outline comes from the frozen netlist (63,190 cells, 9,028 um2 of cells and 3,317 um2 of macros at 56% starting utilization): a die of 174.640 x 130.980 um and a core of 171.94 x 128.25 um, fixed in `flow/settings.tcl`. Synthesis now keeps registers out of memory read ports and keeps the RTL's state encodings, which gives 59,561 cells and 8,781 um2, 54.9% of the frozen core. A later RTL change needs a reason from a report, a review or a failing test. `NUM_TC` stays at 4: three controllers would come nearer the estimate of 50,000 cells (about 48,600 at synthesis), but would drop one master, two FIFO macros and a quarter of the bandwidth below the four masters, two edges and 12 macros that the requirements fix (the plan's Size section).

## Use

The sign-off tool `signoff` (version 1.6d was used) must be on the path; it is the project's sign-off, and only its SIGNOFF PASS counts as signed off. The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Rumur is needed only for `make model`.

| Command | What it does |
|---|---|
| `make test` | the landing test: bench, coverage and mutants under `signoff`, the flow through global placement with its checks, and `signoff run --early` |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement, scan stitching and placement, in `build/flow` |
| `make finish` | clock tree, routing and the final database and GDS; after the tree, routing and finishing the flow measures every clock pin at TT (`flow/clock_slew.tcl`) and stops over the plan's leaf target |
| `make eco` | the routing ECO on a routed layout (`LAYOUT_DIR`): timing repair on the finishing stage's parasitics, then detailed routing of the changed nets only, strip by strip, in `build/flow/eco` (`runs/eco_routing.rst`) |
| `make eco-vt` | the hold ECO without new wires, from a sign-off run's hold reports (`ROUTED_SIGNOFF`), in `build/flow/eco_vt`; `make signoff` runs it only on a hold miss |
| `make views` | GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC and pin order of a layout (`LAYOUT_DIR`, by default `build/flow`), in its `views` folder |
| `make pictures` | the placed cells by unit and the global-route congestion of a database (`PICTURE_DB`, by default `build/flow/grt.odb`), in `build/pictures` |
| `make own-checks` | what the sign-off command does not measure: scan shift flush, four-state reset, Vt mix and withdrawn shapes on a layout's netlist (`CHECK_DB`), the floorplan and scan targets, and the spare cells (`make spare-cells`) |
| `make signoff` | everything from a clean checkout: the flow, the views, a whole `signoff run --record`, the hold ECO and a second recorded run on a hold miss, a last `signoff run --release`, and the own checks |
| `make model` | the Murphi models of the request pipeline and the read IDs |

The test command is `make test`.
