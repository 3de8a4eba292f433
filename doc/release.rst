Murex-DMA release 1.0
=====================

Release 1.0 hands ``murex_dma``, the event-triggered parameter-set DMA controller with four AXI4 masters, to chip integration as one hard block on ASAP7 at 1.25 ns at the slow corner. It consists of the frozen RTL, the closing layout and the views built from it. How the block is connected, clocked, reset, powered and timed at the SoC is given in the Murex-DMA integration notes, and its ports and registers in the Murex-DMA interface specification.

Release 1.0 is commit c49e32b. It is made from the closing layout, the flow's own layout of the clean ``make signoff`` of commit 61e617e, and it is not signed off. Its figures are those of that build's recorded sign-off run (sign-off run 9, ``runs/signoff.csv``), of the release run on the same layout with the views released from it (sign-off run 11), both recorded in ``runs/signoff_run9.rst``, and of the own checks on that layout. Sign-off run 9 gave SIGNOFF FAIL: every check passed but ``rebuilt``, which compared views released from an earlier build. Once the views had been released from the closing layout (commit 9234494), sign-off run 11 judged the same layout under the release bars and gave SIGNOFF PASS, with its figures equal to the record of run 9. Run 11 is not a clean build of the release commit, so release 1.0 is not signed off.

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

The released LEF and Liberty must equal those built from the layout that sign-off judges, and sign-off's ``rebuilt`` check compares them. The ones released before run 9 came from the layout of an earlier build of the same scripts, whose detailed route differed, and run 9 found them different. The released files are now those that ``make views`` built from the closing layout.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - Verdict
     - SIGNOFF FAIL, not signed off
     - sign-off run 9
   * - Verdict with the release bars, released views of the closing layout
     - SIGNOFF PASS, 30 checks passed, figures equal to the record
     - sign-off run 11
   * - Checks passed
     - 28
     - sign-off run 9
   * - Checks failed
     - ``rebuilt``: the Liberty models released before run 9 came from an earlier build whose route differed (1,182 to 1,446 entries differ), the LEF equal
     - sign-off run 9
   * - Checks not applicable
     - frozen, antenna, levels, faults, record
     - sign-off run 9

Release 1.0 needs SIGNOFF PASS at the block from a clean build and the own checks passing. The own checks pass on the closing layout. ``signoff/pending`` is empty, since nothing fails on the closing layout with the released views.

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
     - +11.1, +186.4, +267.2 ps
     - sign-off run 9
   * - Setup slack, shift, SS
     - at least 0
     - +1,068 ps
     - sign-off run 9
   * - Hold slack, both modes, SS, TT, FF
     - at least 0
     - +13.8, +8.3, +4.0 ps
     - sign-off run 9
   * - Clock-pin slew at TT
     - at most 60 ps
     - 55.7 ps
     - sign-off run 9
   * - Port register skew, ``clk`` at SS
     - at most 62.5 ps
     - 35.8 ps
     - sign-off run 9
   * - Die
     - 4:3, 56% at synthesis, at most 22,875 um2
     - 174.64 x 130.98 um, 22,874 um2, 55.0% at synthesis
     - sign-off run 9, floorplan check
   * - Cells
     - about 50,000, at most 1.5 times the planned 100,000
     - 59,946 synthesized, 67,950 placed, 10,989 um2, 65.4% of the core
     - sign-off run 9
   * - SRAM macros, no withdrawn shape
     - 12
     - 4 ``fakeram7_128x64``, 8 ``fakeregfile_64x64``
     - own checks on the final netlist
   * - Routing
     - clean
     - 470,667 um of wire, 822,361 vias, 0 router markers, kit deck clean on the 51 of 252 windows that it sampled, LVS clean by tracing the GDS to the cells' pins
     - sign-off run 9
   * - Timing exceptions
     - each with a written reason
     - 14, covering 352 of 64,508 timed endpoints
     - sign-off run 9
   * - Power at TT on the workload run
     - no target
     - 57.4 mW, 48.3 mW of it in the SRAM macros (estimate)
     - sign-off run 9
   * - Static IR drop
     - at most 3% a rail, 2 mW a macro
     - 1.65% on VSS, 1.52% on VDD (estimate)
     - sign-off run 9
   * - Transfer controller throughput
     - at least 0.95 beats a cycle
     - 1.000
     - bench ``test=workload`` in sign-off run 9
   * - Event to request latency
     - at most 7 cycles
     - 6
     - bench ``test=latency`` in sign-off run 9
   * - Submission interval
     - one request every 2 cycles
     - 2.000
     - bench ``test=latency`` in sign-off run 9
   * - Set read to write-back
     - at most 4 cycles
     - 3 cycles on every set access
     - every bench run in sign-off run 9
   * - Coverage, lines and branches
     - 90%
     - 99.0% and 98.8%
     - sign-off run 9
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 19 of 20
     - sign-off run 9
   * - Scan shift, 16 chains
     - every chain flushes
     - pass, 14,538 flip-flops
     - own checks on the final netlist
   * - SLVT share
     - at most 32%
     - 0.15%
     - own checks on the final netlist

Worst paths
-----------

The worst paths of sign-off run 9, both modes, each at its corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - Slack
     - Path
   * - setup, functional
     - SS
     - +11.1 ps
     - ``g_queue[3].queue.fill[4]_reg/QN`` to ``g_queue[0].queue.head_valid_reg/D``
   * - setup, functional
     - FF
     - +267.2 ps
     - ``evt[57]`` to ``events.missed_any_reg/D``
   * - hold, both modes
     - SS
     - +13.8 ps
     - ``g_tc[3].controller.request[55]_reg/QN`` to ``g_tc[2].controller.queue.chain[6]_reg/SI``
   * - hold, both modes
     - FF
     - +4.0 ps
     - ``bridge.cfg_addr[3]_reg/QN`` to ``arbiter.read_credits[3]_reg/SI``
   * - output setup
     - SS
     - +251.3 ps
     - ``bridge.core_ready_reg/QN`` to ``m3_axi_rready``
   * - output hold
     - FF
     - +33.0 ps
     - ``g_tc[1].controller.writer.data_buffer.out_data[68]_reg/QN`` to ``m1_axi_wdata[51]``

Open items and known weaknesses
-------------------------------

- No clean build is signed off. Two clean builds of the same scripts gave detailed routes that differ, because the tree stage numbered the SRAM macro clock nets in the order of the macros' database handles, which changed between builds. Commit f5bd917 takes them in name order. A clean build of it routes differently from the closing layout, so its views must be released once and a second clean build must show them equal.
- Sign-off's ``rtl`` check gave different results on the closing layout: it passed in runs 9 and 11 and failed in run 10 (87 registers of the ring bridge). On the development layout of the first closing build it failed with 362 RTL registers without a partner, most of them registers that synthesis merged across units. The cause is not found, and ``equiv`` proves the final netlist equal to the synthesized one in every run.
- The routing ECO (``make eco``) is shown on the layout of the second route and on the closing layout, but no sign-off run judged its output (``runs/eco_routing.rst``).
- Hold cells number 3,632, above the plan's 3,500.
- Sign-off's DRC deck ran on 51 of the die's 252 windows in each run.

The SRAM macros have typical-only timing views, which the constraints derate by 10%, and no layout in the kit, so their area is empty in the GDS. Power, IR drop and every timing figure of a path to or from a macro pin are estimates. The margins are thin: setup at SS is +11.1 ps and hold at FF +4.0 ps, both closed in the finishing stage by Vt twins. The Liberty models carry no on-chip variation and give each output's latest path only, so the integration notes give the margins that the SoC adds where it times the block's ports with them rather than flat.

Two mutants of the drawn 30 survive in sign-off run 9, as in the runs before it. Survivor 12 holds a controller clock gate's scan enable at 1, so the gate stays open in functional mode, and survivor 94 holds the ring bridge's ``request_seen_low`` at 0, so the read data is loaded while an access whose request fell is still running. No bench run tells either apart from the design yet. Both stay listed, and neither was removed by a change to the design.

What was not run
----------------

- No ``make signoff`` of the release commit. The layout is that of commit 61e617e, and the later commits change the tree stage's net numbering, the routing ECO, the views and the documents.
- Sign-off run 10, the release run of the clean build, compared the old views and failed ``rebuilt`` as in run 9, and ``rtl`` as described above.
- DRC on the 201 windows that the deck did not sample.
- A shift-mode Liberty model of the closing layout, and the flat shift comparison at FF.
- Timing of the block inside the SoC, and any silicon measurement.

Rebuilding
----------

``make signoff`` builds everything from a clean checkout and runs sign-off and the own checks. The views of a layout are built with ``make views LAYOUT_DIR=<layout folder>``, the released copies with ``make views-release`` and the same folder, and ``signoff run signoff/murex_dma.toml -D layout=<layout folder>`` then checks them against that layout.
