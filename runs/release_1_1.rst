Release 1.1: repeatable build, clock leaf target and spare cells
================================================================

Release 1.1 is built from the frozen RTL in the frozen outline with the flow of commit 8bf2977, the finishing stage's supply ties of commit bab0103 and the pinned dates of writing of commit c7b07dc, its release commit. Every run here was on this machine: an AMD EPYC processor (family 23, model 1, stepping 2, under KVM), 15 cores and 47.2 GiB, with the pinned thread counts of the flow: 8 threads from synthesis to placement, 14 for the tree, routing and finishing stages, 4 for the views and for the flow's clock slew checks, and 12 cores for the sign-off runs of ``make signoff``. ``make signoff`` writes these lines into ``build/signoff/machine.txt`` (``scripts/machine.sh``).

What changed since release 1.0
------------------------------

- The placement and tree stages no longer call ``optimize_mirroring``. The flow's own mirroring (``flow/mirror.tcl``) takes the cells in the order of their names and runs last in the placement and tree stages, and again in the route stage after the legalisation of the repaired cells, which resets every orientation (the plan, section Repeatable build).
- Spare cells: 53 groups of 13 kinds with a tie each, placed per unit after global placement (the plan, section Spare cells).
- A clock leaf target of 54 ps at TT: smaller and stronger leaves, and a flow stop after the tree, after routing and after finishing where a clock pin reads over it (the plan, section Clock structure).
- The GDS, SPEF and picture writers no longer stamp the time of writing (commit c7b07dc, section Build C below).

Finding the step that did not repeat
------------------------------------

The front-end outputs of the two builds of release 1.0 (here called build 1 and build 2) and of the clean build of commit c405e49 that failed sign-off (build 3) have these MD5 sums, first 12 digits:

.. list-table::
   :header-rows: 1

   * - Output
     - Build 1
     - Build 2 (closing build)
     - Build 3
   * - ``synth.v``, ``floorplan.odb``, ``scan.odb``, ``pdn.odb``
     - 95e99b5ea623, 951a699e861e, 161688d17bcb, 6cd44772a6c1
     - the same
     - the same
   * - ``global_place.odb``, ``stitch.odb``
     - 639d47616a2a, f39586e0d18d
     - the same
     - the same
   * - ``place.odb``
     - d06c04b4c1a0
     - 004ffb9a0e07
     - 004ffb9a0e07
   * - ``cts.odb``
     - df1e061723e0
     - b73916afe1e2
     - c111e4f1030a
   * - ``grt.odb``, ``route.odb``
     - d26db6749c64, 1fc6e88a2100
     - 261512ccb7f1, 6bd1d85c2364
     - f6282a3927b8, 62a4814667d9

Build 3 left build 2 in the tree stage, from the same placement database. The tree stage of the 1.0 flow was run twice more on build 2's ``place.odb``, at 14 threads each and at the same time, with the database written after each of its steps. The two runs were equal byte for byte after the clock structure below the leaves, the tree, the macro clock buffers, the scan walk, the slew sizing, ``repair_design``, setup repair, hold repair and the last legalisation, and differed after ``optimize_mirroring`` (c72e19558322 against 7d16bffa1c12); the first run's ``cts.odb`` was c111e4f1030a, build 3's. So the one step of the tree stage that did not repeat was ``optimize_mirroring``, as in the placement stage, where three runs on one database had mirrored 19,253 to 19,255 cells (``runs/signoff_run13.rst``). The results follow the scripts, not the processor: both runs were on one machine.

Cost of the change
------------------

At placement, on build 2's stitched database, 8 threads (worst setup at SS and hold at FF before hold repair, placement parasitics; HPWL as the legaliser counts it):

.. list-table::
   :header-rows: 1

   * - Placement stage
     - HPWL
     - Setup
     - Hold
   * - with ``optimize_mirroring`` (release 1.0, build 2)
     - 331,567 um
     - +55.42 ps
     - -13.38 ps
   * - without mirroring
     - 335,822 um (+1.3%)
     - +49.85 ps
     - -13.06 ps
   * - with the flow's own mirroring
     - 331,418 um
     - +55.24 ps
     - -13.38 ps
   * - with the own mirroring and 52 spare groups
     - 331,824 um
     - +55.24 ps
     - -13.38 ps
   * - release 1.1, 53 spare groups
     - 331,835 um
     - +55.24 ps
     - -13.38 ps

After the tree, on the 1.0 tree stage's database as it stood before its ``optimize_mirroring`` (the first run above), with the tree stage's estimate:

.. list-table::
   :header-rows: 1

   * - Tree stage, same database
     - HPWL
     - Setup
     - Hold
   * - without mirroring
     - 373,648 um
     - +2.75 ps
     - -3.01 ps
   * - with ``optimize_mirroring``
     - 367,827 um (-1.6%)
     - +7.28 ps
     - -3.59 ps
   * - with the flow's own mirroring
     - 368,261 um (-1.4%)
     - +7.51 ps
     - -3.18 ps

Losing the mirroring cost 1.3% of wire at placement and 5.6 ps of setup there, and 1.6% and 4.5 ps after the tree. The cause is the lost flips themselves, so the mend is a mirroring of the flow's own, which takes back 93 to 104% of the wire and all of the setup. It costs 47 s a call. The route stage's legalisation reset every orientation on the 1.0 layout (its HPWL rose from 368,116 to 375,656 um there), so release 1.0's routed layout kept almost none of the tree stage's flips; the route stage now mirrors again after it.

Clock structure before and after
--------------------------------

From the project's clock report (``flow/clock_report.tcl``, SS and FF loaded) and the flow's TT slew check (``flow/clock_slew.tcl``) of each layout; release 1.0 is its closing build, release 1.1 its first build (build A below), whose figures the clean build repeats.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - leaf regions: loads, largest side
     - 24, 20 um
     - 14, 18 um
   * - clock gate copies, clock buffers
     - 972, 731
     - 1,692, 1,201
   * - worst clock pin at TT, tree stage estimate
     - 48.4 ps (``g_tc[2].controller.queue.b_count[6][4]_reg/CLK``)
     - 33.5 ps (``g_tc[3].controller.fifo.g_half[0].macro/rclk``)
   * - worst clock pin at TT, routed and extracted
     - 59.7 ps (``completion.null_bits[28]_reg/CLK``), 8 pins over 54 ps
     - 35.6 ps (``g_tc[0].controller.queue.b_count[0][11]_reg/CLK``)
   * - mean ``clk`` insertion, SS and FF
     - 286.4 and 170.6 ps
     - 283.6 and 171.3 ps
   * - earliest to latest register, SS
     - 256.2 to 326.0 ps (69.8)
     - 256.1 to 319.8 ps (63.7)
   * - earliest to latest register, FF
     - 156.3 to 190.0 ps (33.7)
     - 155.8 to 189.3 ps (33.5)
   * - gated-to-free gap, SS and FF
     - 7.4 and 3.8 ps
     - 8.0 and 4.4 ps
   * - port register from the mean, SS
     - 30.1 ps
     - 26.0 ps
   * - hold cells after the tree, at the end
     - 3,361, 3,765
     - 3,183, 3,812
   * - placed cells without taps, fill and spares
     - 67,638
     - 69,028 (and 742 spare cells)

The smaller leaves cost 720 more gate copies and 470 more clock buffers, about 1,400 placed cells with the larger gates' share, and took the worst clock pin from 59.7 to 35.6 ps at TT; the mean insertion stayed under 300 ps at SS.

Hold cells
----------

``scripts/hold_cells.tcl`` counts the hold cells by what their chain of buffers ends on:

.. list-table::
   :header-rows: 1

   * - Hold cells ending on
     - 1.0 after the tree
     - 1.0 at the end
     - 1.1 after the tree
     - 1.1 at the end
   * - a scan input (SI)
     - 1,532
     - 1,887
     - 1,531
     - 2,125
   * - a flip-flop's data or enable, directly
     - 754
     - 783
     - 615
     - 635
   * - other logic ahead of a flip-flop
     - 1,003
     - 1,021
     - 966
     - 981
   * - a macro input
     - 72
     - 74
     - 71
     - 71
   * - total
     - 3,361
     - 3,765
     - 3,183
     - 3,812

The global route stage adds every cell after the tree (the finishing stage swaps Vt only), and almost all of them on scan steps: a step from a register to the next one of its chain has no logic, so wherever the next register's clock arrives later than its predecessor's by more than the flip-flop's clock-to-output less the hold margin, it needs a delay cell. The tree stage walks each chain again with a cost for every picosecond of such lateness at FF on its own estimate; on global-route parasitics the arrivals move, and the 5 ps margin of that stage's repair then adds about 600 cells on the shift paths. The functional paths took 1,616 at the end of 1.1 against 1,804 on 1.0. So what limits the count is the scan order against the routed clock arrivals, not the tree: a walk of the chains again on the global route's arrivals before its hold repair, or a smaller hold margin on shift paths alone, is where a further cut would come from. Neither was tried for 1.1.

Spare cells
-----------

53 groups, 689 spare cells and 53 ties (``flow/spares.tcl``, the plan's section Spare cells), 0.41% of the core's area (the floorplan check). ``make spare-cells`` on the closing layout: every group complete, every input tied by its group's tie, no output loaded, the gates and ties ``dont_touch``, no spare flip-flop on the scan enable.

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups
     - Registers
     - Register to the nearest group of its unit: median, 95%, farthest
   * - each transfer controller
     - 10
     - 2,776 or 2,777
     - 8.9 to 9.7 um, 15.8 to 17.8 um, 20.5 to 30.3 um
   * - parameter processor and RAM
     - 3
     - 777
     - 11.3, 25.4 and 43.7 um
   * - channels and queues
     - 4
     - 1,177
     - 9.5, 21.6 and 34.5 um
   * - completion
     - 2
     - 266
     - 10.9, 20.7 and 28.4 um
   * - registers and ring
     - 4
     - 1,212
     - 11.4, 21.8 and 36.6 um

With one group for completion, as the first placement gave it by register count alone, its farthest register stood 48.5 um from it; two at least a unit took that to 28.4 um. The places of every group are in the integration notes. Sign-off's ``structure``, ``crossings``, ``equiv``, ``rtl`` and ``gatesim`` checks passed with the spares in on a tree-stage database (tree 1.1-a), and again on build A's layout in sign-off run 15. That run's ``grid`` and ``ir`` checks failed: ``global_connect`` skips ``dont_touch`` cells, so the 689 spare gates and ties had their 1,378 supply pins on no net. The finishing stage now frees them for its ``global_connect`` (commit bab0103); on the finished layout ``grid`` passed (7 of 7 items) and the views were released from it.

``units_release_1_1.png`` shows the placed cells by unit after the global route stage, with each spare group as a ring.

.. image:: units_release_1_1.png

Build A, the layout of the views
--------------------------------

Build A ran in a build folder of its own. Its synthesis, floorplan, scan swap, power grid, global placement and stitching outputs were those of the closing build of release 1.0, whose scripts for those stages are unchanged and whose outputs equalled those of two other builds byte for byte (the table above); every later stage ran from the scripts of commit 8bf2977. The tree stage was judged before routing: worst clock pin 33.5 ps at TT on its estimate (44 ps allowed), setup +14.36 ps and hold +2.64 ps, 3,183 hold cells. The route stage's global route had no overflow (601,074 um, then 604,527 um after repair), setup -33.18 ps and hold -6.23 ps on its parasitics, and +10.35 and +1.72 ps after its repair (629 hold buffers), against -10.67 and +1.08 ps on release 1.0. Detailed routing took 6 iterations (30,248, 4,524, 3,358, 145, 1 and 0 markers) against 7, and the routed layout read +42.26 ps of setup at SS and -2.81 ps of hold at FF on the flow's extraction, and 35.6 ps at the worst clock pin at TT. The finishing stage took 110 cells to a slower twin for hold (+4.02 ps at FF after), none to a faster twin for setup or slew. Sign-off run 15 judged that first finished layout without the drc, function and project checks (10 cores, beside build B's first stages): 20 checks passed, and ``grid`` and ``ir`` failed on the spare cells' open supply pins, which the finishing stage of commit bab0103 then tied; ``grid`` (7 of 7 items), ``power`` and ``ir`` passed on the finished layout (sign-off run 16, those checks alone), and the views were built from it and released (``make views-release``, commit bab0103).

.. list-table::
   :header-rows: 1

   * - Stage of build A
     - Time
     - Peak memory
   * - placement (with the spares and the own mirroring)
     - 162 s
     - 1.4 GB
   * - tree stage, then its TT slew check
     - 433 and 38 s
     - 2.1 GB
   * - routing, then its TT slew check
     - 4,097 and 120 s
     - 28.6 GB
   * - finishing, Vt swaps, then the TT slew check
     - 458, 23 and 135 s
     - 3.2 GB
   * - views, four sessions
     - 521 s
     - 1.7 GB

Build B, the clean build of the release commit
----------------------------------------------

``make signoff CI_CORES=12`` of commit bab0103 in a fresh clone (``/work/clean8``) with an empty build folder, started at 20:00. Its ``build/signoff/machine.txt``::

    machine: processor AMD EPYC (family 23, model 1, stepping 2, under KVM)
    machine: cores 15, memory 47.2 GiB
    machine: threads synthesis to placement 8, tree, routing and finishing 14, views 4, sign-off cores 12
    machine: tools OpenROAD 26Q2, Yosys 0.69+post, signoff 1.6d

The flow ran from synthesis to the views in 2 h 2 min, beside the drc runs of the DRC windows section below (under ``nice``, two at a time) and, in its first half hour, sign-off runs 15 and 16; routing took 4,977 s against build A's 4,097 s, with the same marker counts in every iteration. Peak memory is that of each stage's process (``/usr/bin/time``), and for the sign-off runs the sum over all processes of the build, sampled every 10 s.

.. list-table::
   :header-rows: 1

   * - Stage of build B
     - Time
     - Peak memory
   * - synthesis
     - 133 s
     - 0.40 GB
   * - floorplan, scan swap, power grid
     - 18, 15 and 70 s
     - 1.2 GB
   * - global placement
     - 382 s
     - 1.5 GB
   * - stitching and placement
     - 28 and 171 s
     - 1.4 GB
   * - tree stage, then its TT slew check
     - 470 and 40 s
     - 2.1 GB
   * - routing, then its TT slew check
     - 4,977 and 111 s
     - 28.7 GB
   * - finishing, Vt swaps, then the TT slew check
     - 388, 23 and 112 s
     - 3.2 GB
   * - views, four sessions
     - 444 s
     - 1.7 GB
   * - sign-off run 17 (recorded)
     - 26.4 min
     - 23.4 GB in all its processes, 8.2 GB the largest
   * - sign-off run 18 (release bars)
     - 23.9 min
     - 23.2 GB in all its processes, 9.8 GB the largest
   * - own checks
     - 4.1 min
     - 0.9 GB in all processes, as sampled every 10 s

Sign-off run 17 on the flow's layout::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  grid         7 of 7 items passed, 147 s
    PASS  electrical   13 of 13 items passed, 350 s
    PASS  slack        36 of 36 items passed, 363 s
    PASS  clocks       16 of 16 items passed, 1341 s
    PASS  drc          3 of 3 items passed, 1492 s
    PASS  rtl          6 of 6 items passed, 1531 s
    PASS  gatesim      24 of 24 items passed, 1572 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS murex_dma: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its ``clocks`` check read the worst clock pin at 35.597 ps at TT (``g_tc[0].controller.queue.b_count[0][11]_reg/CLK``, 0 of 14,590 register clock pins over 60 ps, the spare flip-flops among them), the figure and pin of the flow's own TT check after routing and after finishing, and the port registers of ``clk`` within 26.0 ps of the mean at SS. Hold was met at every corner (``hold_missed: 0 of 6``), so ``make signoff`` ran no hold ECO, and the release run held the release bars on the same layout.

Sign-off run 18, the release run on the same layout::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  drc          3 of 3 items passed, 1340 s
    PASS  rtl          6 of 6 items passed, 1361 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS murex_dma: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equalled run 17's, and its deck drew the same 51 windows. ``make signoff`` took 2 h 57 min in all (20:00 to 22:57), with 28.8 GB at its peak (routing), and ended with status 0.

Worst paths of run 17, each at its corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Slack
     - Path
   * - setup, functional
     - SS
     - +42.3 ps
     - ``g_tc[3].controller.reader.response_id[0]_reg`` to the clock gating check of ``_96581__region2``, a gate copy
   * - setup, functional
     - FF
     - +273.0 ps
     - ``evt[59]`` to ``events.missed_any_reg``
   * - hold, both modes
     - SS
     - +15.6 ps
     - ``g_tc[1].controller.request[136]_reg`` to ``g_tc[1].controller.reader.generator.array_addr[16]_reg``
   * - hold, both modes
     - FF
     - +3.9 ps
     - ``m3_axi_rdata[99]`` to ``g_tc[3].controller.reader.response_data[99]_reg``

``final_release_1_1.png`` is the routed layout (build A's, which build B repeats), ``congestion_release_1_1.png`` the global-route congestion of its ``grt.odb`` (0 of 70,074 gcells over capacity, the highest at 100%).

.. image:: final_release_1_1.png

Own checks
----------

``make own-checks`` ran in ``make signoff`` after run 18 on build B's final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift flush
     - pass, 16 chains and 14,537 flip-flops
   * - Four-state reset
     - pass on the synthesized and the final netlist
   * - Vt mix
     - pass, 171 SLVT cells (0.25%) and 110 RVT cells (0.16%) of 69,028, the 742 spare cells counted apart
   * - Withdrawn shapes
     - pass, no ``fakeram7_64x256`` in the synthesized or the final netlist
   * - Floorplan and scan targets
     - pass, 54.9% at synthesis, 67.0% placed of which 0.41% spare cells, 12 macros, 1,766 pins, 14,537 flip-flops in 16 chains, 53 spare flip-flops outside them
   * - Spare cells
     - pass, 53 groups, 742 cells with their ties; every register within 20.5 to 43.7 um of a group of its unit

The checks of the project that are new in 1.1 were each seen to fail on a bad input in ``make checks-tests`` on build A's layout: ``scripts/spare_cells.tcl`` on the stitched database, which has no spares (``spare_cells: FAIL no spare cells``), and ``flow/clock_slew.tcl`` with a target of 20 ps (``clock_slew: FAIL, 16625 pins measured, 0 without a slew, 9553 over 20 ps``); the flow's TT check also failed on release 1.0's routed layout against 54 ps (8 pins over, worst 59.7 ps). The existing checks failed on theirs in the same run.

Stage outputs of builds A and B
-------------------------------

MD5 of each stage's output, first 12 digits. Build A's outputs up to stitching are the closing build of release 1.0's, and build B made its own from an empty folder. The GDS files carry the time of writing in the dates of their library and structure records, and the SPEF files in their ``*DATE`` line; those are compared with the dates set to zero and without the ``*DATE`` line (the second sum).

.. list-table::
   :header-rows: 1

   * - Output
     - Build A
     - Build B
   * - ``synth.v``
     - 95e99b5ea623
     - 95e99b5ea623
   * - ``floorplan.odb``
     - 951a699e861e
     - 951a699e861e
   * - ``scan.odb``
     - 161688d17bcb
     - 161688d17bcb
   * - ``pdn.odb``
     - 6cd44772a6c1
     - 6cd44772a6c1
   * - ``global_place.odb``
     - 639d47616a2a
     - 639d47616a2a
   * - ``stitch.odb``
     - f39586e0d18d
     - f39586e0d18d
   * - ``scan_chains.txt``
     - 91d5e2aa15c3
     - 91d5e2aa15c3
   * - ``place.odb``
     - 21525b4c11b0
     - 21525b4c11b0
   * - ``place.def``
     - 6678de800c5c
     - 6678de800c5c
   * - ``cts.odb``
     - fac9bc901fb9
     - fac9bc901fb9
   * - ``scan_chains_cts.txt``
     - 25993f32e905
     - 25993f32e905
   * - ``grt.odb``
     - 17322b478de4
     - 17322b478de4
   * - ``route.guide``
     - d44365102e18
     - d44365102e18
   * - ``route.odb``
     - 8f55cb15acd5
     - 8f55cb15acd5
   * - ``route.def``
     - 69adba25efcf
     - 69adba25efcf
   * - ``route.spef``
     - 7215a3cee146, b2c205911fa3
     - b5b01a29323a, b2c205911fa3
   * - ``final.odb``
     - cd3a8fcb6936
     - cd3a8fcb6936
   * - ``final.def``
     - 0ded7752217b
     - 0ded7752217b
   * - ``final.v``
     - c30b18323b22
     - c30b18323b22
   * - ``final.gds``
     - 9a789ae20aa1, 6cc30b0fd504
     - b1cc5fd203f7, 6cc30b0fd504
   * - ``final.spef``
     - 39312fa69a70, a5c6d8fcbe21
     - f75135a21ef8, a5c6d8fcbe21
   * - ``views/murex_dma.lef``
     - 337809627c71
     - 337809627c71
   * - ``views/murex_dma_ss.lib``
     - 0f74ac5e42b5
     - 0f74ac5e42b5
   * - ``views/murex_dma_tt.lib``
     - 0a879c7969da
     - 0a879c7969da
   * - ``views/murex_dma_ff.lib``
     - c21fe59a048f
     - c21fe59a048f
   * - ``views/murex_dma.v``
     - b91e725c060e
     - b91e725c060e
   * - ``views/murex_dma_{ss,tt,ff}.spef``, ``views/murex_dma.gds``
     - 74bd17fd6e64 (SS), 4456c41c8ecc for all three without the date; 6cc30b0fd504 without dates
     - 94213a5be4a3 (SS), 4456c41c8ecc for all three without the date; 6cc30b0fd504 without dates
   * - ``views/`` constraints and pin order
     - equal
     - equal

Every output is equal byte for byte but the GDS and SPEF files, and those are equal but for the time of writing. The layout pictures that the placement and finishing stages draw (``place.png``, ``final.png``) carry their time of writing too (the PNG ``tIME`` chunk) and are equal pixel for pixel (ImageMagick ``compare -metric AE``: 0 differing pixels in both). The placement stage was also run a second time on build A's stitched database, and the tree stage a second time on build A's placement database (under ``nice``, beside build A's routing, so at 14 threads on a loaded machine): both gave build A's output byte for byte. The date fields are what is left of the build's dependence on time; ``flow/stream.py`` and ``write_spef`` stamp them, and pinning them waits for a release of its own, since it changes the release's GDS and SPEF files.

Build C, the clean build of the release commit with pinned dates
----------------------------------------------------------------

Builds A and B of commit bab0103 left their GDS and SPEF files apart in the dates of writing alone. Commit c7b07dc pins them, and is the release commit of 1.1: ``flow/stream.py`` writes the GDS with zero dates in its library and structure records (KLayout's ``gds2_write_timestamps`` off), ``flow/spef_date.sh`` replaces the ``*DATE`` line of each SPEF by ``*DATE "not recorded"`` (the route stage's in a make step of its own, ``reports/route_spef_date.txt``, the finishing stage's and the views' as they write them), and the finishing stage's picture is written without ImageMagick's time chunks. The script fails on a file without exactly one date line in its header (``spef_date: ERROR /tmp/bad.spef has 0 date lines in its header``, status 1). Nothing else changed, so the layout, the LEF and the three Liberty models stay those released with bab0103.

Build A took the new scripts by ``make views`` in its own folder: make ran the new date step on the route stage's SPEF (the routed database left as it was, the SPEF changed in its date line alone), found the finishing and views stages' sources changed by content, and redid the finishing stage (496 s, 3.2 GB), its Vt swaps (29 s), its TT slew check (144 s, 35.6 ps) and the four views sessions (625 s); every earlier stage was left as it stood, its scripts being unchanged. Its outputs then equalled build A's before byte for byte but for the three files with dates, and its LEF and Liberty models equal the released ones in ``views/``.

``make signoff CI_CORES=12`` of commit c7b07dc in a fresh clone (``/work/clean9``) with an empty build folder, started at 23:57. Its ``build/signoff/machine.txt`` is that of build B (AMD EPYC, family 23, model 1, stepping 2, under KVM; 15 cores and 47.2 GiB; threads 8, 14, 4 and 12 sign-off cores; OpenROAD 26Q2, Yosys 0.69+post, signoff 1.6d). For its first 25 minutes build A's redone stages ran beside it, and from the route stage's end on, runs of the route stage's first steps on one tree-stage database (section Pin-access patterns below), so its times are longer than build B's.

.. list-table::
   :header-rows: 1

   * - Stage of build C
     - Time
     - Peak memory
   * - synthesis
     - 170 s
     - 0.40 GB
   * - floorplan, scan swap, power grid
     - 21, 16 and 88 s
     - 1.2 GB
   * - global placement
     - 472 s
     - 1.5 GB
   * - stitching and placement
     - 41 and 221 s
     - 1.4 GB
   * - tree stage, then its TT slew check
     - 567 and 54 s
     - 2.1 GB
   * - routing, then its TT slew check
     - 5,303 and 150 s
     - 28.5 GB
   * - finishing, Vt swaps, then the TT slew check
     - 739, 28 and 150 s
     - 3.2 GB
   * - views, four sessions
     - 848 s
     - 1.7 GB
   * - sign-off run 19 (recorded)
     - 67.6 min
     - 24.3 GB in all its processes, 8.2 GB the largest
   * - sign-off run 20 (release bars)
     - 45.5 min
     - 24.5 GB in all its processes, 8.3 GB the largest
   * - own checks
     - 8.7 min
     - 

Sign-off run 19 on build C's layout passed the same 29 checks as run 17, and wrote a record equal to run 17's (``runs/signoff.csv`` unchanged); its timing reports of the worst setup and hold paths at SS and FF equal run 17's byte for byte, and its deck drew the same 51 windows (their clip files equal but for the GDS dates)::

    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  slack        36 of 36 items passed, 430 s
    PASS  clocks       16 of 16 items passed, 2678 s
    PASS  drc          3 of 3 items passed, 3686 s
    PASS  rtl          6 of 6 items passed, 3771 s
    PASS  gatesim      24 of 24 items passed, 4058 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS murex_dma: 29 passed; not applicable: frozen, antenna, levels, faults, record

Sign-off run 20, the release run on the same layout::

    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  drc          3 of 3 items passed, 2656 s
    PASS  rtl          6 of 6 items passed, 2642 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS murex_dma: 30 passed; not applicable: frozen, antenna, levels, faults

Hold was met at every corner in run 19, so no hold ECO ran. The own checks then passed on build C's final database, with the figures of build B's: scan flush 16 chains and 14,537 flip-flops, four-state reset on the synthesized and the final netlist, SLVT 0.25%, no withdrawn shape, floorplan and scan targets (54.9% at synthesis, 67.0% placed, 0.41% spare cells, 53 spare flip-flops outside the chains), and 53 spare groups of 742 cells with their ties. ``make signoff`` took 4 h 30 min in all (23:57 to 04:28), with 28.5 GB at its peak (routing), and ended with status 0.

Stage outputs of builds A and C
-------------------------------

MD5 of each stage's output, first 12 digits, with the scripts of commit c7b07dc. Build A's outputs up to the tree stage and its routed database are those made for bab0103 (their scripts unchanged), and build C made its own from an empty folder.

.. list-table::
   :header-rows: 1

   * - Output
     - Build A
     - Build C
     - 
   * - ``synth.v``
     - 95e99b5ea623
     - 95e99b5ea623
     - equal
   * - ``floorplan.odb``
     - 951a699e861e
     - 951a699e861e
     - equal
   * - ``scan.odb``
     - 161688d17bcb
     - 161688d17bcb
     - equal
   * - ``pdn.odb``
     - 6cd44772a6c1
     - 6cd44772a6c1
     - equal
   * - ``global_place.odb``
     - 639d47616a2a
     - 639d47616a2a
     - equal
   * - ``stitch.odb``
     - f39586e0d18d
     - f39586e0d18d
     - equal
   * - ``scan_chains.txt``
     - 91d5e2aa15c3
     - 91d5e2aa15c3
     - equal
   * - ``place.odb``
     - 21525b4c11b0
     - 21525b4c11b0
     - equal
   * - ``place.def``
     - 6678de800c5c
     - 6678de800c5c
     - equal
   * - ``cts.odb``
     - fac9bc901fb9
     - fac9bc901fb9
     - equal
   * - ``scan_chains_cts.txt``
     - 25993f32e905
     - 25993f32e905
     - equal
   * - ``grt.odb``
     - 17322b478de4
     - 0f4a6b13d1d5
     - differs: pin-access records (below)
   * - ``route.guide``
     - d44365102e18
     - d44365102e18
     - equal
   * - ``route.odb``
     - 8f55cb15acd5
     - ea42972c46f7
     - differs: pin-access records (below)
   * - ``route.def``
     - 69adba25efcf
     - 69adba25efcf
     - equal
   * - ``route.spef``
     - 8992438213b6
     - 8992438213b6
     - equal
   * - ``final.odb``
     - cd3a8fcb6936
     - fd3010cdea75
     - differs: pin-access records (below)
   * - ``final.def``
     - 0ded7752217b
     - 0ded7752217b
     - equal
   * - ``final.v``
     - c30b18323b22
     - c30b18323b22
     - equal
   * - ``final.gds``
     - 6cc30b0fd504
     - 6cc30b0fd504
     - equal
   * - ``final.spef``
     - 0b3c49c5b0b4
     - 0b3c49c5b0b4
     - equal
   * - ``views/murex_dma.lef``
     - 337809627c71
     - 337809627c71
     - equal
   * - ``views/murex_dma_ss.lib``
     - 0f74ac5e42b5
     - 0f74ac5e42b5
     - equal
   * - ``views/murex_dma_tt.lib``
     - 0a879c7969da
     - 0a879c7969da
     - equal
   * - ``views/murex_dma_ff.lib``
     - c21fe59a048f
     - c21fe59a048f
     - equal
   * - ``views/murex_dma.v``
     - b91e725c060e
     - b91e725c060e
     - equal
   * - ``views/murex_dma_ss.spef``, ``_tt``, ``_ff``
     - dd5373bf73fb (all three)
     - dd5373bf73fb (all three)
     - equal
   * - ``views/murex_dma.gds``
     - 6cc30b0fd504
     - 6cc30b0fd504
     - equal
   * - ``reports/route_spef_date.txt``
     - 4bc0d2c7ea1d
     - 4bc0d2c7ea1d
     - equal
   * - ``reports/place.png``, ``reports/final.png``
     - 5d527970f814, a1dabd8a734d
     - 5d527970f814, a1dabd8a734d
     - equal
   * - ``views/`` constraints and pin order
     - 
     - 
     - equal

Pin-access records
------------------

The three databases that differ hold one layout: ``route.def``, ``final.def``, ``route.guide``, both SPEF files, ``final.v``, the GDS and the views are equal. Read back through OpenROAD's Python interface, every instance of build A's and build C's ``grt.odb`` has the same master, the same place and the same preferred access points, and 8 instances carry other pin-access pattern numbers: ``_56128_``, ``_58086_``, ``_58154_``, ``_59811_``, ``_61836_``, ``_61901_``, ``_77949_`` and ``_79500_``, each an SLVT cell that the route stage's setup repair took from its LVT twin (145 SLVT cells in the tree-stage database, 171 after the route stage). In ``route.odb`` and ``final.odb`` every instance's pattern number is equal and 206 bytes differ, each a permutation of record numbers in lists of access points, from byte 541,244 (the libraries' part of the file) to byte 83.3 million.

To find where the order comes from, parts of the route stage were run again on build A's tree-stage database at 14 threads, beside sign-off runs 19 and 20:

- ``pin_access`` alone, twice: the two databases equal byte for byte.
- the route stage's first 54 lines (pin access, global route, repair, incremental global route, guides and ``grt.odb``), twice: two ``grt.odb`` unlike each other and unlike builds A's and C's, their guides equal to the builds'. Against build A's, the first run's pattern numbers differ on 10 SLVT instances (the 8 above, ``_58113_`` and ``_58156_``) and the second's on 8 of those 10.
- the same with the database written after the repair, before the incremental global route, twice: those databases already differed (``_58113_`` and ``_58156_``).
- the same, stopped after the repair, under ``setarch -R`` (no address randomization), twice: the two databases differ (pattern numbers of 10 instances).
- the same, stopped after the repair, with one thread from ``repair_design`` on, twice: the two databases differ (6 instances).
- the same, stopped after the repair, with a second ``pin_access`` after it, twice: every instance's pattern number equal between the two (2,617 instances numbered otherwise than without it), and 2,577 bytes still differing in the same kind of record lists, from byte 541,244 on.

Every instance whose number differed in these runs is an SLVT cell that the repair had taken from its LVT twin, and the databases differ already after the repair, so the order points to the router's pin-access update as the repair swaps masters. It follows the run, not the scripts, and neither one thread for the repair nor a fixed address layout pinned it; builds A and B had agreed there. Which field of the update takes the run's order was not found, and the layout does not depend on it.

DRC windows
-----------

Sign-off's drc check runs the kit's deck on 51 of the die's 252 windows of about 10 um, drawn anew for each seed with a preference for windows that hold more wires. Beside build B, ``signoff run signoff/murex_dma.toml --only drc --seed N -D layout=build/flow -j 2`` ran on the release layout (build A's, equal to build B's) under ``nice``, each with an ``--out`` of its own. Seeds were taken in turn from 1; once a run had written its 51 clips, the windows that they cover were read off the clips, and a run that would add fewer new windows than a bound (1 for seed 1, then 30, 25, 12, 6 and 3 as the union grew) was stopped before its deck ran, and is not counted: seeds 7, 8, 9, 11, 12, 14, 17, 18 and 19. Every run that went to the end was clean:

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - New windows
     - Union
     - Deck
   * - sign-off run 17 (the recorded run of build B)
     - the default
     - 51
     - 51
     - clean, 1,492 s
   * - drc run
     - 1
     - 41
     - 92
     - clean, 1,338 s
   * - drc run
     - 2
     - 32
     - 124
     - clean, 1,400 s
   * - drc run
     - 3
     - 23
     - 147
     - clean, 1,354 s
   * - drc run
     - 4
     - 20
     - 167
     - clean, 1,293 s
   * - drc run
     - 5
     - 11
     - 178
     - clean, 1,403 s
   * - drc run
     - 6
     - 19
     - 197
     - clean, 1,407 s
   * - drc run
     - 10
     - 9
     - 206
     - clean, 1,363 s
   * - drc run
     - 13
     - 5
     - 211
     - clean, 1,354 s
   * - drc run
     - 15
     - 5
     - 216
     - clean, 1,424 s
   * - drc run
     - 16
     - 7
     - 223
     - clean, 1,332 s
   * - drc run
     - 20
     - 4
     - 227
     - clean, 1,367 s
   * - drc run
     - 21
     - 3
     - 230
     - clean, 1,374 s

The union of the clean draws is 230 of the 252 windows, 91.3% of the die (229, 90.9%, from the seeded runs alone). Sign-off run 18 drew the same windows as run 17. The 22 windows never drawn lie over the macros but one: x 68 to 78 um and 97 to 116 um from y 47 to 84 um (the parameter RAM banks), x 146 to 155 um in seven rows (the FIFO macros of controllers 2 and 3), x 39 to 49 and 116 to 126 um from y 103 to 122 um (the FIFO macros of controllers 0 and 1), and (39 to 49, 0 to 9), (0 to 10, 84 to 94) and (146 to 155, 122 to 131) um. Each run's markers of the 17 rules that stock blocks break too (25,249 to 28,747 a run) are not judged by the check. The windows were read from each run's clip files (a script outside the repository that takes the centre of the clip's compact layers); the check itself was not repeated or changed.

Not run
-------

- DRC on the 22 windows that no clean run drew.
- A whole second run of the route, finishing or views stages on one input; the route stage's first steps were run twice more (section Pin-access records), and the rest rests on builds A, B and C.
- A route stage with the pin-access records' order pinned, and two builds of it.
- A walk of the scan chains on the global route's clock arrivals, which the hold cell count points to.
- The routing ECO (``make eco``) on the 1.1 layout, a metal-only fix with the spare cells, and any sign-off run of such a layout.
- A shift-mode Liberty model, and the flat shift comparison at FF.
