# Murex-DMA

Murex-DMA is the event-triggered parameter-set DMA controller of a baseband DSP SoC, one instance per DSP cluster. Sixty-four event inputs select channels, four priority queues feed a parameter processor that reads a 256-bit three-dimensional parameter set from four 128x64 SRAM banks in one cycle, and four transfer controllers move the data over their own AXI4 master ports (40-bit addresses, 128-bit data, 16 outstanding reads by ID, byte realignment). Registers and the parameter RAM are reached over a byte-wide register ring in its own clock domain. The block is built flat as `murex_dma` on ASAP7 with the core clock at 1.25 ns at the slow corner.

<img src="runs/final_release_1_2.png" width="480" alt="routed murex_dma release 1.2: parameter RAM at the centre, FIFO macro pairs on the north and east edges">

## Targets and results

This is release 1.2 (`doc/release.rst`), commit 3c006d8: the RTL with the ring bridge's held tag loaded from a toggle that the ring reset clears, shift-mode constraints that leave `scan_en` free, the power-up order of the two resets stated in the interface specification and the integration notes, and the frozen outline and flow of release 1.1. The commits after it change documents and records only. Its figures come from `make signoff` of commit 3c006d8 in a clean clone with an empty `build/` folder (build F, 14 back-end threads, 12 cores for sign-off, on an AMD EPYC machine of 15 cores and 47 GiB), recorded in `runs/release_1_2.rst`: sign-off run 23 on the flow's own layout, recorded in `runs/signoff.csv`, sign-off run 24 with the release bars on the same layout, and the own checks on that layout. The views were released from build D, a first build of the same RTL, constraints and flow (commit 7803d4e, the views committed in cc5675e), and build E, the clean build of cc5675e, built the same layout again. Every stage's output of builds D, E and F is equal byte for byte, the GDS, SPEF, DEF, netlists, views and the route and finishing databases included, but the global-route database (`grt.odb`), which holds the same layout with its pin-access records in another order. Every timing and power figure that involves an SRAM macro rests on the typical-only macro views with a 10% derate, so it is an estimate.

**Signed off: SIGNOFF PASS from a clean build of the release commit.** Build F gave SIGNOFF PASS in its recorded run 23 (29 checks passed, the record written, equal to that of build E's run 21) and in its release run 24 (30 checks passed, its figures equal to the record), and every own check passed on its layout. The released LEF and Liberty models, built from build D, equal build F's (`rebuilt`, 4 of 4). `signoff/pending` is empty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Transfer controller throughput | at least 0.95 beats a cycle | 1.000 | sign-off run 23, bench `test=workload` |
| Event to request latency | at most 7 cycles | 6 | sign-off run 23, bench `test=latency` |
| Submission interval | at most 2.0 cycles | 2.000 | sign-off run 23, bench `test=latency` |
| Set read to write-back | at most 4 cycles | 3 on every set access | sign-off run 23, every bench run |
| Coverage | 90% of lines and branches | 99.0% and 98.8% | sign-off run 23 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | sign-off run 23 |
| Setup at SS, 1.25 ns | 0 | +13.4 ps (functional), +1,055.4 ps (shift, every scan flip-flop and `scan_en` timed) | sign-off run 23 |
| Hold at SS, TT and FF | 0 | +17.1, +8.7 and +4.0 ps, both modes | sign-off run 23 |
| Clock-pin slew | 60 ps at TT; plan's leaf target 54 ps | 43.7 ps | sign-off run 23; the flow's own TT check reads the same after routing |
| Port register skew | 62.5 ps | 32.7 ps at SS; in the shift mode, where `scan_en` makes every register a port register, 43.0 ps against 0.5 ns | sign-off run 23 |
| Clock insertion and skew at SS | plan: under 300 ps mean, 70 ps | mean 282.7 ps; registers from 239.6 to 317.0 ps, a spread of 77.4 ps, over the plan's budget of 70 ps (63.7 ps on release 1.1), and 46.0 ps at FF against 40 ps; gated-to-free gap 7.1 ps | the project's clock report of the flow's layout |
| Hold cells | plan: 3,500 | 3,797, 2,084 (54.9%) of them on scan steps | `scripts/hold_cells.tcl` on the flow's layout |
| Spare cells | about 1% of the placed cells, every unit | 53 groups of 13 kinds: 689 spare cells and 53 ties (1.06%), each register within 21.1 to 48.7 um of a group of its unit | own checks (spare cells) |
| Repeatable build | any clean build gives the released layout | every stage's output of builds D, E and F equal byte for byte, the GDS, SPEF, DEF, netlists, views and the route and finishing databases included, but `grt.odb`: same layout, pin-access records in another order (not met) | `runs/release_1_2.rst` |
| Outline | 174.64 x 130.98 um die, 22,875 um2 at most | 174.64 x 130.98 um (22,874 um2), 67.2% placed | sign-off run 23, floorplan check |
| Cells | about 50,000 | 70,059 placed with the spare cells (59,833 synthesized) | sign-off run 23 |
| SRAM macros, no withdrawn shape | 12 | 4 `fakeram7_128x64`, 8 `fakeregfile_64x64`, no withdrawn shape in the final netlist | own checks |
| SLVT share | at most 32% | 0.24% (164 SLVT cells, and 73 RVT of the hold swaps) | own checks (Vt mix) |
| Static IR drop | at most 3% per rail, 2 mW a macro | 1.66% (11.6 mV) on VSS, 1.53% on VDD | sign-off run 23 |
| Routing, DRC, LVS | clean | 0 router markers and 0 opens; kit deck clean on every window that it drew: 211 of the 252 windows in the union of 10 clean draws (83.7%); LVS by tracing, clean | sign-off runs 23 and 24, drc runs with seeds 1 to 9 on the same GDS |
| RTL against the final netlist | equal | `rtl` passed; `equiv` proves the final netlist equal to the synthesized one, spares in | sign-off runs 23 and 24 |
| Released views equal a fresh build | equal | equal: the LEF and the SS, TT and FF models of build F equal the released ones | sign-off runs 23 and 24 |
| Ports | each input and output buffered | 656 inputs and 16 scan outputs buffered | sign-off run 23 |
| Scan shift, 16 chains | every chain flushes | pass, 16 chains, 14,538 flip-flops; 53 spare flip-flops outside them | own checks (scan flush, floorplan and scan) |
| Four-state reset | no control output unknown | pass on the synthesized and the final netlist, six power-up orders, each with ring writes and reads after it | own checks (four-state reset) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in run 23 (29 checks, recorded) and in run 24 with the release bars (30 checks, record 19 of 19 equal) | sign-off runs 23 and 24 |

## Status

Closed: the specification, plan, rebank note and review table (`doc/`), the full-size RTL, the bench with its figures met, the Murphi models (`make model`), and the flow from RTL to GDS with a designed floorplan, power grid, scan and clock structure, a build that repeats, clock leaves sized for 54 ps at TT and spare cells for metal-only fixes. Release 1.2 mends three faults of release 1.1. The ring bridge's held tag had no reset, so a four-state simulation went unknown at the first ring access; it is now loaded from a ring-side toggle that the ring reset clears, and the held registers still keep no reset, so a ring reset changes nothing that the core side may be copying. The four-state reset simulation now runs six power-up orders with ring writes and reads after each, and fails on release 1.1's netlist. The order in which the core reset ends before the ring reset begins cannot be mended in the bridge, so the interface specification and the integration notes (section Resets) require the ring reset to be low for four `ring_clk` cycles before `rst_n` is released, and no frame to target the block before `rst_n` is asserted; `make checks-tests` sees the check fail on that order. The shift-mode constraints held `scan_en` at 1, which left every gated register and every SE pin untimed; they now leave it free, so the shift mode times the D, SI and SE pins of all 14,538 scan flip-flops and all 1,998 clock gates (16,536 SE endpoints, against none; `scripts/mode_endpoints.tcl`), and the sign-off configuration lists the reset crossings for the shift mode too. Hold, setup and slew are closed in the flow, last by Vt twins of the same footprint on the finishing stage's parasitics; `make signoff` runs the hold ECO and a second recorded run only where the first run misses hold, which it did not. `signoff/pending` is empty.

Open:
- Setup at SS is +13.4 ps, against +42.3 ps on release 1.1's layout, and hold at FF +4.0 ps, closed in the finishing stage by Vt twins.
- The clock arrivals of the registers spread over 77.4 ps at SS (239.6 to 317.0 ps) and 46.0 ps at FF, over the plan's budgets of 70 and 40 ps, against 63.7 ps at SS on release 1.1's layout; the port registers stay within 32.7 ps of the mean, against 62.5 ps allowed.
- Hold cells number 3,797, above the plan's 3,500 and the aim of fewer than 3,000. 2,084 of them stand on scan steps, where a chain goes from a register to one whose clock arrives later, 515 of those added at the global route stage (the plan, section Clock structure). A walk of the chains on the global route's arrivals was not tried.
- Sign-off's DRC deck has seen 211 of the layout's 252 windows over 10 clean draws (sign-off run 23, which drew the same windows as run 21, and drc runs with seeds 1 to 9 on build D's GDS, equal to build F's); the other 41, 28 of them over or between the macros, have not been checked by it (`runs/release_1_2.rst`, section DRC windows).
- The build does not yet repeat byte for byte: the global-route database (`grt.odb`) holds the same layout in every build, but the pin-access records that the route stage's setup repair adds come in an order that follows the run. The route and finishing databases, the DEF, guides, parasitics, netlists, GDS and views of builds D, E and F are equal (`runs/release_1_2.rst`).
- `scan_en` reaches its SE pins through a hold cell, a `BUFx8` and 24 `BUFx24` in series, 2.2 ns from the port to the last pin at SS, with five more unloaded buffers left on it; the shift mode meets its setup with 5.06 ns to spare, but a faster scan enable needs a real tree.
- No metal-only fix has been made with the spare cells yet, the routing ECO (`make eco`) has not been run on a 1.2 layout, and no sign-off run has judged an ECO layout. The spare gates' supply pins are tied only in the finishing stage, since `global_connect` skips `dont_touch` cells; the placement, tree and route databases have them open under the rails.
- A development sign-off run on the layout of commit d03527b (release 1.0's development) failed `rtl` with 362 RTL registers without a partner; it has not been seen since, and its cause is not found.
- Mutants 12 (a controller clock gate's scan enable stuck at 1) and 94 (the ring bridge's `request_seen_low` stuck at 0) survive; no bench run tells them apart from the design yet.

`make signoff` rebuilds everything from a clean checkout: the flow to the routed layout and its views, a recorded sign-off run, the hold ECO and a second run only where the first misses hold, a last sign-off run with the release bars, and the own checks. On this machine build F's flow took 70 minutes from synthesis to the views, beside other runs (routing 44 minutes and 28.4 GB; no other stage over 3.3 GB); sign-off runs 23 and 24 took 21.7 and 18.2 minutes on 12 cores, and the whole `make signoff` took 1 h 52 min, with 28.3 GB at its peak in routing (all processes of the build, sampled every 10 s).

## RTL freeze

The RTL is frozen. The outline comes from the frozen netlist (63,190 cells, 9,028 um2 of cells and 3,317 um2 of macros at 56% starting utilization): a die of 174.640 x 130.980 um and a core of 171.94 x 128.25 um, fixed in `flow/settings.tcl`. Synthesis keeps registers out of memory read ports and keeps the RTL's state encodings. A later RTL change needs a reason from a report, a review or a failing test: release 1.2 changed the ring bridge after a four-state simulation with ring traffic failed, and its synthesis gives 59,833 cells and 8,805 um2, 55.0% of the frozen core. `NUM_TC` stays at 4: three controllers would come nearer the estimate of 50,000 cells (about 48,600 at synthesis), but would drop one master, two FIFO macros and a quarter of the bandwidth below the four masters, two edges and 12 macros that the requirements fix (the plan's Size section).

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
