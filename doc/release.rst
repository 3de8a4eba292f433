Murex-DMA release 1.0
=====================

Release 1.0 hands ``murex_dma``, the event-triggered parameter-set DMA controller with four AXI4 masters, to chip integration as one hard block on ASAP7 at 1.25 ns at the slow corner. It consists of the frozen RTL, the closing layout and the views built from it. How the block is connected, clocked, reset, powered and timed at the SoC is given in the Murex-DMA integration notes, and its ports and registers in the Murex-DMA interface specification.

Release 1.0 is commit 0266d9f. It is made from the closing layout, the flow's own layout of the clean ``make signoff`` of that commit, whose last sign-off step is ``signoff run --release``. Its figures are those of that build's recorded sign-off run (sign-off run 13, ``runs/signoff.csv``), of its release run (sign-off run 14), both recorded in ``runs/signoff_run13.rst``, and of the own checks on that layout. Both runs gave SIGNOFF PASS, and every own check passed, so release 1.0 is signed off. An earlier version of this note named commit c49e32b as release 1.0 without a sign-off; that commit is replaced by this one.

Rebuild of release 1.0
----------------------

A clean build of release 1.0 does not repeat it. A later ``make signoff`` of commit c405e49, whose flow equals that of 0266d9f, in a fresh clone with an empty build folder and 14 back-end threads, on a machine of the same kind (15 cores, 48 GB), took 1 h 55 min and exited 2. Its recorded run and its ``--release`` run both gave ``SIGNOFF FAIL murex_dma (not signed off)``, each failing two checks:

- ``rebuilt``, 1 of 4 items: the SS, TT and FF models differ from the released ones in 2,091, 1,911 and 1,793 entries, for example the ``m0_axi_arready`` rise constraint at SS, -30.67121 against -29.14307 ps; the LEF is equal.
- ``clocks``, 14 of 16 items: the clock-pin slew at TT read 62.29 ps against 60 ps, at ``completion.null_bits[28]_reg/CLK``, in the functional and the shift mode, 5 of 14,537 pins over.

Every other check passed, the own checks too: setup +28.5 ps, hold +4.0 ps, power 57.36 mW, 67,638 cells. Its placement mirrored 19,254 cells (the release's builds 19,255 and 19,254), its first global route came to 593,603 um as in the release's builds and its second to 603,662 um against 603,652, its detailed route took 8 iterations against 7, and its finishing stage made 127 hold swaps against 113 and no slew swap against one. Its databases equal the release builds' up to placement (MD5 of ``place.odb`` 004ffb9a0e07, the closing build's) and part at the tree stage (``cts.odb`` c111e4f1030a against b73916afe1e2). Two runs of the tree stage on the closing build's placement database gave equal databases after every step up to ``optimize_mirroring`` and different ones after it, one of them c111e4f1030a. So the statement above, that a clean build of the release commit gives SIGNOFF PASS, held for the project's two builds only and does not hold for release 1.0 in general. Release 1.1 is to mend this.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Made by
   * - RTL, frozen, and its testbench
     - ``rtl/``, ``tb/``, ``model/``
     - written by hand
   * - Constraints, functional and shift
     - ``constraints/``
     - written by hand
   * - Abstract LEF, Liberty at SS, TT and FF
     - ``views/``, committed
     - ``make views``, copied by ``make views-release``
   * - GDS, final netlist, SPEF at SS, TT and FF, view constraints, pin order
     - ``views`` folder of the layout (``LAYOUT_DIR``)
     - ``make views``
   * - Pin order
     - ``pins/murex_dma.pins``
     - written by hand, read by the floorplan stage
   * - Specification, plan, integration notes, rebank note, review table
     - ``doc/``
     - written by hand
   * - Run records
     - ``runs/``
     - written after each run that decided something

The released LEF and Liberty must equal those built from the layout that sign-off judges, and sign-off's ``rebuilt`` check compares them. They were released from the layout of a first build of the same scripts (commit 0266d9f), and the clean build of the release commit built its own and compared them in runs 13 and 14.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - Verdict, recorded run on the flow's layout
     - SIGNOFF PASS, 29 checks passed, figures written to ``runs/signoff.csv``
     - sign-off run 13
   * - Verdict with the release bars, same layout
     - SIGNOFF PASS, 30 checks passed, record 19 of 19 equal
     - sign-off run 14
   * - Released views against the clean build
     - ``rebuilt`` 4 of 4: the LEF and the SS, TT and FF models equal
     - sign-off runs 13 and 14
   * - Checks not applicable
     - frozen, antenna, levels, faults
     - sign-off run 14
   * - Own checks
     - scan shift flush, four-state reset on the synthesized and the final netlist, Vt mix, withdrawn shapes, floorplan and scan targets: all pass
     - ``make signoff`` after run 14

``signoff/pending`` is empty.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - Setup slack, functional, SS, TT, FF
     - at least 0
     - +27.5, +186.8, +268.3 ps
     - sign-off run 13
   * - Setup slack, shift, SS
     - at least 0
     - +1,080 ps
     - sign-off run 13
   * - Hold slack, both modes, SS, TT, FF
     - at least 0
     - +9.2, +7.3, +3.9 ps
     - sign-off run 13
   * - Clock-pin slew at TT
     - at most 60 ps
     - 59.7 ps
     - sign-off run 13
   * - Port register skew, ``clk`` at SS
     - at most 62.5 ps
     - 30.1 ps
     - sign-off run 13
   * - Die
     - 4:3, 56% at synthesis, at most 22,875 um2
     - 174.64 x 130.98 um, 22,874 um2, 54.9% at synthesis
     - sign-off run 13, floorplan check
   * - Cells
     - about 50,000, at most 1.5 times the planned 100,000
     - 59,561 synthesized, 67,638 placed, 10,969 um2, 65.3% of the core
     - sign-off run 13
   * - SRAM macros, no withdrawn shape
     - 12
     - 4 ``fakeram7_128x64``, 8 ``fakeregfile_64x64``
     - own checks on the final netlist
   * - Routing
     - clean
     - 464,189 um of wire, 816,933 vias, 0 router markers, kit deck clean on the 51 of 252 windows that it sampled, LVS clean by tracing the GDS to the cells' pins
     - sign-off run 13
   * - Timing exceptions
     - each with a written reason
     - 14, covering 352 of 64,470 timed endpoints
     - sign-off run 13
   * - Power at TT on the workload run
     - no target
     - 57.4 mW, 48.3 mW of it in the SRAM macros (estimate)
     - sign-off run 13
   * - Static IR drop
     - at most 3% a rail, 2 mW a macro
     - 1.64% on VSS, 1.52% on VDD (estimate)
     - sign-off run 13
   * - Transfer controller throughput
     - at least 0.95 beats a cycle
     - 1.000
     - bench ``test=workload`` in sign-off run 13
   * - Event to request latency
     - at most 7 cycles
     - 6
     - bench ``test=latency`` in sign-off run 13
   * - Submission interval
     - one request every 2 cycles
     - 2.000
     - bench ``test=latency`` in sign-off run 13
   * - Set read to write-back
     - at most 4 cycles
     - 3 cycles on every set access
     - every bench run in sign-off run 13
   * - Coverage, lines and branches
     - 90%
     - 99.0% and 98.8%
     - sign-off run 13
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 19 of 20
     - sign-off run 13
   * - Scan shift, 16 chains
     - every chain flushes
     - pass, 14,537 flip-flops
     - own checks on the final netlist
   * - SLVT share
     - at most 32%
     - 0.12%
     - own checks on the final netlist

Worst paths
-----------

The worst paths of sign-off run 13, both modes, each at its corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Slack
     - Path
   * - setup, functional
     - SS
     - +27.5 ps
     - ``g_tc[0].controller.reader.response_id[2]_reg/QN`` to ``g_tc[0].controller.reader.generator.array_index[15]_reg/D``
   * - setup, functional
     - FF
     - +268.3 ps
     - ``evt[56]`` to ``events.missed_any_reg/D``
   * - hold, both modes
     - SS
     - +9.2 ps
     - ``evt[61]`` to ``events.evt_previous[61]_reg/D``
   * - hold, both modes
     - FF
     - +3.9 ps
     - ``m2_axi_rid[2]`` to ``g_tc[2].controller.reader.response_id[2]_reg/D``
   * - output setup
     - SS
     - +315.7 ps
     - ``bridge.core_ready_reg/QN`` to ``m3_axi_rready``
   * - output hold
     - FF
     - +31.4 ps
     - ``g_tc[0].controller.writer.data_buffer.out_data[83]_reg/QN`` to ``m0_axi_wdata[66]``

Open items and known weaknesses
-------------------------------

- Hold cells number 3,765, above the plan's 3,500.
- The placement and tree stages' ``optimize_mirroring`` orders its work by the nets' addresses in memory, so two builds can place a few cells in other orientations. The two builds of the release commit differed in one flip-flop after placement and were equal after the tree. A build that stays different would fail ``rebuilt``. Dropping both calls changes the layout and waits for a build that releases views of its own.
- The routing ECO (``make eco``) is shown on the layout of the second route and on the layout of commit 61e617e, but not on the closing layout, and no sign-off run judged its output (``runs/eco_routing.rst``).
- Sign-off's DRC deck ran on 51 of the die's 252 windows in each run.
- A development run on the layout of commit d03527b failed ``rtl`` with 362 RTL registers without a partner; it has not been seen since, and its cause is not found.

The SRAM macros have typical-only timing views, which the constraints derate by 10%, and no layout in the kit, so their area is empty in the GDS. Power, IR drop and every timing figure of a path to or from a macro pin are estimates. The margins are thin: setup at SS is +27.5 ps, hold at FF +3.9 ps (closed in the finishing stage by Vt twins) and the clock-pin slew at TT 59.7 ps against 60 ps. The Liberty models carry no on-chip variation and give each output's latest path only, so the integration notes give the margins that the SoC adds where it times the block's ports with them rather than flat.

Two mutants of the drawn 30 survive in sign-off run 13, as in the runs before it. Survivor 12 holds a controller clock gate's scan enable at 1, so the gate stays open in functional mode, and survivor 94 holds the ring bridge's ``request_seen_low`` at 0, so the read data is loaded while an access whose request fell is still running. No bench run tells either apart from the design yet. Both stay listed, and neither was removed by a change to the design.

What was not run
----------------

- DRC on the 201 windows that the deck did not sample in each run.
- A shift-mode Liberty model of the closing layout, and the flat shift comparison at FF.
- The routing ECO (``make eco``) on the closing layout, and any sign-off run of a layout that it made.
- Timing of the block inside the SoC, and any silicon measurement.

Rebuilding
----------

``make signoff`` builds everything from a clean checkout and runs sign-off and the own checks. The views of a layout are built with ``make views LAYOUT_DIR=<layout folder>``, the released copies with ``make views-release`` and the same folder, and ``signoff run signoff/murex_dma.toml -D layout=<layout folder>`` then checks them against that layout.
