# Murex-DMA

Murex-DMA is the event-triggered parameter-set DMA controller of a baseband DSP SoC, one instance per DSP cluster. Sixty-four event inputs select channels, four priority queues feed a parameter processor that reads a 256-bit three-dimensional parameter set from four 128x64 SRAM banks in one cycle, and four transfer controllers move the data over their own AXI4 master ports (40-bit addresses, 128-bit data, 16 outstanding reads by ID, byte realignment). Registers and the parameter RAM are reached over a byte-wide register ring in its own clock domain. The block is built flat as `murex_dma` on ASAP7 with the core clock at 1.25 ns at the slow corner.

<img src="runs/final_closing.png" width="480" alt="routed murex_dma: parameter RAM at the centre, FIFO macro pairs on the north and east edges">

## Targets and results

This is release 1.0 (`doc/release.rst`), commit 0266d9f. The commits after it change documents, records and `scripts/port_slacks.py`; a change of the placement stage made after it was taken back, so the flow equals that of 0266d9f. Its figures come from `make signoff` on a clean checkout of commit 0266d9f (an empty `build/`, 14 threads for the back end, 12 cores for sign-off), recorded in `runs/signoff_run13.rst`: sign-off run 13 on the flow's own layout, recorded in `runs/signoff.csv`, sign-off run 14 with the release bars on the same layout, and the own checks on that layout. Every timing and power figure that involves an SRAM macro rests on the typical-only macro views with a 10% derate, so it is an estimate.

**Signed off: SIGNOFF PASS from a clean build.** The clean `make signoff` of commit 0266d9f gave SIGNOFF PASS in its recorded run 13 (29 checks passed, the record written) and in its release run 14 (30 checks passed, its figures equal to the record), and every own check passed on its layout. The released LEF and Liberty models, built from a first build of the same scripts, equal those of this build (`rebuilt`). `signoff/pending` is empty.

**A clean build of release 1.0 does not repeat it.** A later `make signoff` of commit c405e49, whose flow equals that of 0266d9f, in a fresh clone with an empty build folder and 14 back-end threads, on a machine of the same kind (15 cores, 48 GB), took 1 h 55 min and exited 2: its recorded run and its `--release` run both gave SIGNOFF FAIL, each failing two checks. `rebuilt` passed 1 of 4 items: the SS, TT and FF models differ from the released ones in 2,091, 1,911 and 1,793 entries (for example `m0_axi_arready` rise constraint -30.67 against -29.14 ps at SS), the LEF is equal. `clocks` passed 14 of 16 items: the clock-pin slew read 62.29 ps at TT against 60 ps at `completion.null_bits[28]_reg/CLK` in both modes, 5 of 14,537 pins over. Every other check and own check passed (setup +28.5 ps, hold +4.0 ps, 57.36 mW, 67,638 cells). That build's databases equal the release builds' up to placement (MD5 004ffb9a0e07 of `place.odb`) and part at the tree stage (c111e4f1030a against b73916afe1e2 of the closing build); two runs of the tree stage on the closing build's placement database here gave equal databases up to its `optimize_mirroring` and different ones after it, one of them c111e4f1030a. So the statement above, that a clean build of the release commit gives SIGNOFF PASS, does not hold for release 1.0: it held for the project's two builds only. Release 1.1 is to mend this (`doc/release.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Transfer controller throughput | at least 0.95 beats a cycle | 1.000 | sign-off run 13, bench `test=workload` |
| Event to request latency | at most 7 cycles | 6 | sign-off run 13, bench `test=latency` |
| Submission interval | at most 2.0 cycles | 2.000 | sign-off run 13, bench `test=latency` |
| Set read to write-back | at most 4 cycles | 3 on every set access | sign-off run 13, every bench run |
| Coverage | 90% of lines and branches | 99.0% and 98.8% | sign-off run 13 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | sign-off run 13 |
| Setup at SS, 1.25 ns | 0 | +27.5 ps (functional), +1.08 ns (shift) | sign-off run 13 |
| Hold at SS, TT and FF | 0 | +9.2, +7.3 and +3.9 ps, both modes | sign-off run 13 |
| Clock-pin slew, port register skew | 60 ps at TT, 62.5 ps | 59.7 ps, 30.1 ps | sign-off run 13 |
| Clock insertion and skew at SS | plan: 320 ps, 70 ps | mean 286.4 ps, registers from 256.2 to 326.0 ps, gated-to-free gap 7.4 ps | the project's clock report of the flow's layout |
| Hold cells | plan: 3,500 | 3,765 (9,925 on the second layout) | cell census of the flow's layout |
| Outline | 174.64 x 130.98 um die, 22,875 um2 at most | 174.64 x 130.98 um (22,874 um2), 54.9% at synthesis, 65.3% placed | sign-off run 13, floorplan check |
| Cells | about 50,000 | 67,638 placed (59,561 synthesized) | cell census of the flow's layout |
| SRAM macros, no withdrawn shape | 12 | 4 `fakeram7_128x64`, 8 `fakeregfile_64x64`, no withdrawn shape in the final netlist | own checks |
| SLVT share | at most 32% | 0.12% (82 SLVT cells, and 113 RVT of the hold swaps) | own checks (Vt mix) |
| Static IR drop | at most 3% per rail, 2 mW a macro | 1.64% (11.5 mV) on VSS, 1.52% on VDD | sign-off run 13 |
| Routing, DRC, LVS | clean | 0 router markers and 0 opens; kit deck clean on the 51 of 252 windows that it sampled; LVS by tracing, clean | sign-off run 13 |
| RTL against the final netlist | equal | `rtl` passed in runs 12 to 14 (14,550 registers proved by name); `equiv` proves the final netlist equal to the synthesized one | sign-off runs 12 to 14 |
| Released views equal a fresh build | equal | equal: the LEF and the SS, TT and FF models of the clean build equal the released ones | sign-off runs 13 and 14 |
| Ports | each input and output buffered | 656 inputs and 16 scan outputs buffered | sign-off run 13 |
| Scan shift, 16 chains | every chain flushes | pass, 16 chains, 14,537 flip-flops | own checks (scan flush) |
| Four-state reset | no control output unknown | pass on the synthesized and the final netlist | own checks (four-state reset) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in run 13 (29 checks, recorded) and in run 14 with the release bars (30 checks, record 19 of 19 equal) | sign-off runs 13 and 14 |

## Status

Closed: the specification, plan, rebank note and review table (`doc/`), the full-size RTL, the bench with its figures met, the Murphi models (`make model`), and the flow from RTL to GDS with a designed floorplan, power grid, scan and clock structure. The clock structure copies each clock gate by region and puts every register two cells below the tree's leaves: the mean insertion is 286 ps at SS and the hold cells number 3,765, against 446 ps and 9,925 on the second layout. The scan outputs have buffers of their own. Hold, setup and slew are closed in the flow, last by Vt twins of the same footprint on the finishing stage's parasitics, and `make signoff` runs the hold ECO (`make eco-vt`) and a second recorded run only where the first run misses hold, which it did not. The released views equal those of the clean build (`rebuilt`), and `signoff/pending` is empty.

Open:
- Hold cells number 3,765, above the plan's 3,500 and the aim of fewer than 3,000 (`runs/clock_structure.rst`).
- The placement and tree stages' `optimize_mirroring` orders its work by the nets' addresses in memory. The two builds of commit 0266d9f placed one flip-flop in opposite orientations, which the tree stage's call put back, so their final layouts were equal; another build may differ and then fail `rebuilt`. Without it two placement runs were equal byte for byte. Dropping both calls changes the layout, so it waits for a build that releases views of its own (`runs/signoff_run13.rst`).
- The routing ECO (`make eco`) is shown on the second route's layout and on the layout of commit 61e617e (`runs/eco_routing.rst`), but not on the closing layout, and no sign-off run has judged a layout that it made.
- Sign-off's DRC deck ran on 51 of the die's 252 windows, which it draws at random; the other windows were not checked in these runs.
- The margins are thin: setup at SS is +27.5 ps, hold at FF +3.9 ps (closed in the finishing stage by Vt twins) and the clock-pin slew at TT 59.7 ps against 60 ps.
- A development sign-off run on the layout of commit d03527b failed `rtl` with 362 RTL registers without a partner, most of them registers that synthesis merged across units; it has not been seen since, and its cause is not found.

`make signoff` rebuilds everything from a clean checkout: the flow to the routed layout and its views, a recorded sign-off run, the hold ECO and a second run only where the first misses hold, a last sign-off run with the release bars, and the own checks. On this machine the flow of commit 0266d9f took 1 h 51 min from synthesis to the views (routing 72 min and 27.6 GB; no other stage over 3.3 GB), the whole `make signoff` 2 h 52 min with 27.6 GB at its peak, and sign-off runs 13 and 14 took 27.8 and 28.3 minutes, with 25.3 and 21.9 GB in all their processes at the peak (8.1 GB the largest) on 12 cores (memory as the flow counts it, in units of 10^6 kB).

## RTL freeze

The RTL is frozen. The outline comes from the frozen netlist (63,190 cells, 9,028 um2 of cells and 3,317 um2 of macros at 56% starting utilization): a die of 174.640 x 130.980 um and a core of 171.94 x 128.25 um, fixed in `flow/settings.tcl`. Synthesis now keeps registers out of memory read ports and keeps the RTL's state encodings, which gives 59,561 cells and 8,781 um2, 54.9% of the frozen core. A later RTL change needs a reason from a report, a review or a failing test. `NUM_TC` stays at 4: three controllers would come nearer the estimate of 50,000 cells (about 48,600 at synthesis), but would drop one master, two FIFO macros and a quarter of the bandwidth below the four masters, two edges and 12 macros that the requirements fix (the plan's Size section).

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
