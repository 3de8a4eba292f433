# Murex-DMA

Murex-DMA is the event-triggered parameter-set DMA controller of a baseband DSP SoC, one instance per DSP cluster. Sixty-four event inputs select channels, four priority queues feed a parameter processor that reads a 256-bit three-dimensional parameter set from four 128x64 SRAM banks in one cycle, and four transfer controllers move the data over their own AXI4 master ports (40-bit addresses, 128-bit data, 16 outstanding reads by ID, byte realignment). Registers and the parameter RAM are reached over a byte-wide register ring in its own clock domain. The block is built flat as `murex_dma` on ASAP7 with the core clock at 1.25 ns at the slow corner.

<img src="runs/final_closing.png" width="480" alt="routed murex_dma: parameter RAM at the centre, FIFO macro pairs on the north and east edges">

## Targets and results

This is release 1.0 (`doc/release.rst`), commit c49e32b; the commits after it change only documents. Its figures come from `make signoff` on a clean checkout of commit 61e617e (an empty `build/`, 14 threads for the back end, 8 cores for sign-off), recorded in `runs/signoff_run9.rst`: sign-off run 9 on the flow's own layout, recorded in `runs/signoff.csv`, and the own checks on that layout. Every timing and power figure that involves an SRAM macro rests on the typical-only macro views with a 10% derate, so it is an estimate.

**No clean build is signed off.** Sign-off run 9 ended with SIGNOFF FAIL: 28 checks passed, and the `rebuilt` check found the released Liberty models different from those of the closing layout (1,182 to 1,446 entries, the LEF equal), because they had been built from an earlier build whose detailed route differed. The views were then released from the closing layout (commit 9234494), and sign-off run 11 judged the same layout with them under the release bars: **SIGNOFF PASS**, 30 checks passed, its figures equal to the record of run 9. That run is not a clean build of the release commit (Status, below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Transfer controller throughput | at least 0.95 beats a cycle | 1.000 | sign-off run 9, bench `test=workload` |
| Event to request latency | at most 7 cycles | 6 | sign-off run 9, bench `test=latency` |
| Submission interval | at most 2.0 cycles | 2.000 | sign-off run 9, bench `test=latency` |
| Set read to write-back | at most 4 cycles | 3 on every set access | sign-off run 9, every bench run |
| Coverage | 90% of lines and branches | 99.0% and 98.8% | sign-off run 9 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | sign-off run 9 |
| Setup at SS, 1.25 ns | 0 | +11.1 ps (functional), +1.07 ns (shift) | sign-off run 9 |
| Hold at SS, TT and FF | 0 | +13.8, +8.3 and +4.0 ps, both modes | sign-off run 9 |
| Clock-pin slew, port register skew | 60 ps at TT, 62.5 ps | 55.7 ps, 35.8 ps | sign-off run 9 |
| Clock insertion and skew at SS | plan: 320 ps, 70 ps | mean 297.1 ps, registers from 261.3 to 347.0 ps, gated-to-free gap 1.5 ps | the project's clock report of the flow's layout |
| Hold cells | plan: 3,500 | 3,632 (9,925 on the second layout) | cell census of the flow's layout |
| Outline | 174.64 x 130.98 um die, 22,875 um2 at most | 174.64 x 130.98 um (22,874 um2), 55.0% at synthesis, 65.4% placed | sign-off run 9, floorplan check |
| Cells | about 50,000 | 67,950 placed (59,946 synthesized) | cell census of the flow's layout |
| SRAM macros, no withdrawn shape | 12 | 4 `fakeram7_128x64`, 8 `fakeregfile_64x64`, no withdrawn shape in the final netlist | own checks |
| SLVT share | at most 32% | 0.15% (102 SLVT, 127 RVT of the hold swaps) | own checks (Vt mix) |
| Static IR drop | at most 3% per rail, 2 mW a macro | 1.65% (11.5 mV) on VSS, 1.52% on VDD | sign-off run 9 |
| Routing, DRC, LVS | clean | 0 router markers and 0 opens; kit deck clean on the 51 of 252 windows that it sampled; LVS by tracing, clean | sign-off run 9 |
| RTL against the final netlist | equal | `rtl` passed in runs 9 and 11 and failed in run 10 on the same layout (below); `equiv` proves the final netlist equal to the synthesized one | sign-off runs 9 to 11 |
| Released views equal a fresh build | equal | fail in run 9 (views of an earlier build); pass in run 11 with the views released from the closing layout | sign-off runs 9 and 11 |
| Ports | each input and output buffered | 656 inputs and 16 scan outputs buffered | sign-off run 9 |
| Scan shift, 16 chains | every chain flushes | pass, 16 chains, 14,538 flip-flops | own checks (scan flush) |
| Four-state reset | no control output unknown | pass on the synthesized and the final netlist | own checks (four-state reset) |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL in run 9 (`rebuilt` alone); SIGNOFF PASS in run 11 with the release bars on the same layout and the re-released views, which is no clean build | sign-off runs 9 and 11 |

## Status

Closed: the specification, plan, rebank note and review table (`doc/`), the full-size RTL, the bench with its figures met, the Murphi models (`make model`), and the flow from RTL to GDS with a designed floorplan, power grid, scan and clock structure. The clock structure copies each clock gate by region and puts every register two cells below the tree's leaves: the mean insertion is 297 ps at SS and the hold cells number 3,632, against 446 ps and 9,925 on the second layout. The scan outputs have buffers of their own. Hold and setup are closed in the flow, last by Vt twins of the same footprint on the finishing stage's parasitics, and `make signoff` runs the hold ECO (`make eco-vt`) and a second recorded run only where the first run misses hold, which it did not. The routing ECO (`make eco`) works on a routed layout, strip by strip (`runs/eco_routing.rst`).

Open:
- No clean build is signed off. Sign-off run 9 of the closing build failed the `rebuilt` check alone. Two clean builds of the same scripts gave detailed routes that differ, because the tree stage numbered the SRAM macro clock nets in the order of the macros' database handles, which changed between builds, and the router takes nets in name order. Commit f5bd917 takes the macros in name order, and the views are now released from the closing layout. Sign-off run 11 on the closing layout with those views passed under the release bars. Sign-off run 10, the release run of the clean build itself, compared the old views and failed `rebuilt` like run 9, and failed `rtl` as well (below). A clean build of f5bd917 gives a route that differs from the closing layout's, so its views must be released from it once and a second clean build must then show them equal. `signoff/pending` is empty, since nothing fails on the closing layout with the released views.
- Sign-off's `rtl` check gives different results on one layout: it passed in runs 9 and 11 and failed in run 10 on the closing layout (87 registers of the ring bridge, behind one state register without a partner), and on the development layout of the first closing build (the same netlist, with a route that differed in detail) it failed with 362 RTL registers without a partner, most of them registers that synthesis merged across units (such as `completion.done_code` into the writers' `done_code` registers). The cause is not found; `equiv` proves the final netlist equal to the synthesized one in every run.
- The routing ECO (`make eco`) is shown on the second route's layout and on the closing layout (209 hold cells and 418 nets routed again, 0 router markers, FF hold +4.0 to +5.0 ps; `runs/eco_routing.rst`), but no sign-off run has judged a layout that it made.
- Hold cells number 3,632, above the plan's 3,500 and the aim of fewer than 3,000 (`runs/clock_structure.rst`).
- Sign-off's DRC deck ran on 51 of the die's 252 windows, which it draws at random; the other windows were not checked in these runs.
- The margins are thin: setup at SS is +11.1 ps and hold at FF +4.0 ps, both closed in the finishing stage by Vt twins.

`make signoff` rebuilds everything from a clean checkout: the flow to the routed layout and its views, a recorded sign-off run, the hold ECO and a second run only where the first misses hold, a last sign-off run with the release bars, and the own checks. On this machine the flow of commit 61e617e took 1 h 55 min from synthesis to the views (routing 80 min and 28.1 GB; no other stage over 3.2 GB), the whole `make signoff` 3 h 22 min with 28.1 GB at its peak, and sign-off run 9 took 34 minutes on 8 cores, with 21.5 GB in all its processes at the peak (6.8 GB the largest; memory as the flow counts it, in units of 10^6 kB).

## RTL freeze

The RTL is frozen. The outline comes from the frozen netlist (63,190 cells, 9,028 um2 of cells and 3,317 um2 of macros at 56% starting utilization): a die of 174.640 x 130.980 um and a core of 171.94 x 128.25 um, fixed in `flow/settings.tcl`. Synthesis now keeps registers out of memory read ports, which gives 59,946 cells and 8,805 um2, 55.0% of the frozen core. A later RTL change needs a reason from a report, a review or a failing test. `NUM_TC` stays at 4: three controllers would come nearer the estimate of 50,000 cells (about 48,600 at synthesis), but would drop one master, two FIFO macros and a quarter of the bandwidth below the four masters, two edges and 12 macros that the requirements fix (the plan's Size section).

## Use

The sign-off tool `signoff` (version 1.6d was used) must be on the path; it is the project's sign-off, and only its SIGNOFF PASS counts as signed off. The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Rumur is needed only for `make model`.

| Command | What it does |
|---|---|
| `make test` | the landing test: bench, coverage and mutants under `signoff`, the flow through global placement with its checks, and `signoff run --early` |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement, scan stitching and placement, in `build/flow` |
| `make finish` | clock tree, routing and the final database and GDS |
| `make eco` | the routing ECO on a routed layout (`LAYOUT_DIR`): timing repair on the finishing stage's parasitics, then detailed routing of the changed nets only, strip by strip, in `build/flow/eco` (`runs/eco_routing.rst`) |
| `make eco-vt` | the hold ECO without new wires, from a sign-off run's hold reports (`ROUTED_SIGNOFF`), in `build/flow/eco_vt`; `make signoff` runs it only on a hold miss |
| `make views` | GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC and pin order of a layout (`LAYOUT_DIR`, by default `build/flow`), in its `views` folder |
| `make pictures` | the placed cells by unit and the global-route congestion of a database (`PICTURE_DB`, by default `build/flow/grt.odb`), in `build/pictures` |
| `make own-checks` | what the sign-off command does not measure: scan shift flush, four-state reset, Vt mix and withdrawn shapes on a layout's netlist (`CHECK_DB`), and the floorplan and scan targets |
| `make signoff` | everything from a clean checkout: the flow, the views, a whole `signoff run --record`, the hold ECO and a second recorded run on a hold miss, a last `signoff run --release`, and the own checks |
| `make model` | the Murphi models of the request pipeline and the read IDs |

The test command is `make test`.
