Closing builds and sign-off runs 9 and 10
=========================================

Two clean builds ran on this machine (15 cores, 48 GB) with an empty ``build/`` folder each, 14 threads for the back end and 8 cores for sign-off. The first, ``make signoff`` of commit d03527b, built the layout and stopped at its first sign-off step. The second, ``make signoff`` of commit 61e617e, is the closing build. Sign-off run 9 is its recorded run on the flow's own layout, and sign-off run 10 its release run. Sign-off run 11 is a release run on the same layout after the views had been released from it.

The first build
---------------

The flow of commit d03527b ran in 1 h 33 min to the views, with the tree, routing and finishing figures of the development build of bf19d05 to the picosecond (67,532 cells and 3,209 hold cells after the tree, 423 hold buffers at global routing, detailed routing clean after its fifth iteration, 128 cells taken to a slower twin in the finishing stage). Its views were byte for byte the released ones. The sign-off step then stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` had asked for ``--release`` and ``--record`` in one run. It now records its figures in one whole run and holds the release bars in a last run of its own, on the same layout (commit 9381668).

That layout also left setup thin. The finishing stage read +0.74 ps at SS (``g_queue[1].queue.head_valid_reg/D``), and sign-off had read setup 5.3 ps worse than the finishing stage on the closing layout of commit 85eed34. The finishing stage now takes the cells of setup paths under 10 ps at SS to their faster twin of the same footprint and metal, from the endpoint back, while hold keeps 4 ps (``flow/setup_vt.tcl``). On this build it took three cells (an OR4 and two OR3 gates) to SLVT, and setup went from +0.74 to +10.25 ps with hold unchanged at +4.01 ps. The views stayed byte for byte the released ones.

A development sign-off run on that layout (4 cores under ``nice``, 1 h 55 min, not recorded) passed 30 checks and failed ``rtl`` alone, which is described below.

The closing build
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 115 s
     - 0.41 GB
   * - floorplan, scan swap, power grid
     - 19, 15 and 58 s
     - 1.2 GB
   * - global placement
     - 435 s
     - 1.5 GB
   * - stitching and placement
     - 32 and 121 s
     - 1.2 GB
   * - tree stage
     - 371 s
     - 2.0 GB
   * - routing
     - 4,803 s
     - 28.1 GB
   * - finishing and Vt swaps
     - 419 and 22 s
     - 3.2 GB
   * - views, four sessions
     - 461 s
     - 1.6 GB
   * - sign-off run 9
     - 33.8 min
     - 21.5 GB in all its processes, 6.8 GB the largest
   * - sign-off run 10
     - 49.3 min, under ``nice`` beside run 11 and a routing ECO
     - not measured alone
   * - sign-off run 11, outside the build
     - 33.4 min
     - 8.1 GB the largest process

Stage times and memory are those of ``build/flow/logs/times.txt``. The sign-off runs' memory is the sum of the resident memory of all their processes, sampled every 10 s, and the largest single process. Routing ran beside development runs under ``nice`` and took 4,803 s, against 4,137 s in the first build.

The flow's layout differed from that of the first build. The tree stage hung the 12 SRAM macros on their buffers in the order of their database handles, which changed between the two builds, so the macro clock nets got other numbers (``macro_clock_buffer_3`` fed bank 0 in the first build and the FIFO macro of controller 3 in the second). The tree report was the same to the picosecond and the two route guides differed in 25 lines of these nets, but the router takes nets in the order of their names, and the detailed route then differed: 30,788 markers after the first iteration against 30,691, clean after the seventh. The finishing stage read -1.58 ps of setup at SS before its swaps and +11.11 ps after five swaps, with hold at +4.01 ps at FF. Commit f5bd917 takes the macros in the order of their names.

.. list-table::
   :header-rows: 1

   * - Figure
     - First build (d03527b and the finishing stage of 9381668)
     - Closing build (61e617e)
   * - Placed cells, of them hold cells
     - 67,950, 3,632
     - 67,950, 3,632
   * - Clock insertion at SS, mean and register range (the project's clock report of the final layout)
     - 296.8 ps, 261.6 to 345.2 ps
     - 297.1 ps, 261.3 to 347.0 ps
   * - Gated to free gap at SS
     - 2.0 ps
     - 1.5 ps
   * - Setup at SS, finishing stage, before and after the setup swaps
     - +0.74, +10.25 ps (3 cells)
     - -1.58, +11.11 ps (5 cells)
   * - Hold at FF, finishing stage, before and after the hold swaps
     - -1.01, +4.01 ps (128 cells)
     - -1.90, +4.01 ps (127 cells)
   * - Global route
     - 610,173 um, no overflow
     - 610,173 um, no overflow

Sign-off runs
-------------

Run 9 met every figure and failed one check::

    FAIL  rebuilt      1 of 4 items passed, 3 s
    SIGNOFF FAIL murex_dma (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The released views had been built from the development build of commit bf19d05, whose layout was the first build's. The LEF was equal, and 1,446, 1,293 and 1,182 entries of the SS, TT and FF models differed, up to 36 ps on the clock-to-output arc of ``m3_axi_wdata[103]`` at SS. Hold was met at every corner, so ``scripts/hold_missed.py`` found no miss (``0 of 6 hold items missed``) and no hold ECO ran. Run 10 ran on the same layout and views with the release bars. Its ``rebuilt`` check failed in the same way, and its ``rtl`` check failed too, on the layout and netlist on which run 9 and run 11 passed it::

    FAIL  rtl          5 of 6 items passed, 2944 s
            fail registers: 87 of 14552 registers' next states differ from the RTL: bridge.ack_tag, bridge.acknowledge_level, bridge.cfg_addr[0], ...
            note: 1 registers of the final netlist have no partner: bridge.core_state[2]_reg
    SIGNOFF FAIL murex_dma (not signed off): 28 passed; failed: rtl, rebuilt; not applicable: frozen, antenna, levels, faults

Every register that it found different lies in the ring bridge, behind the one register of the bridge's state that found no partner. Run 10 ran under ``nice`` on a loaded machine, and runs 9 and 11 did not. The ``make signoff`` ran the own checks after run 10, and they passed as below, and it ended in 3 h 22 min with 28.1 GB at its peak.

The views were then released from the closing layout (commit 9234494, with ``runs/signoff.csv`` of run 9), and a release run on the same layout in a clone of that commit, sign-off run 11, gave::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS murex_dma: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off run 9
   * - Setup at SS, TT and FF, functional
     - +11.1, +186.4, +267.2 ps
   * - Setup at SS, shift
     - +1,068 ps
   * - Hold at SS, TT and FF, both modes
     - +13.8, +8.3, +4.0 ps
   * - Worst setup path at SS
     - ``g_queue[3].queue.fill[4]_reg/QN`` to ``g_queue[0].queue.head_valid_reg/D``
   * - Worst hold path at FF
     - ``bridge.cfg_addr[3]_reg/QN`` to ``arbiter.read_credits[3]_reg/SI`` (a scan step)
   * - Clock latency and skew at SS, clock-pin slew at TT, port register skew
     - 297.1, 85.7, 55.7 and 35.8 ps
   * - Placed cells, cell area, utilization
     - 67,950, 10,989 um2, 65.4%
   * - Wire length, vias, router markers, deck
     - 470,667 um, 822,361, 0, clean on the 51 of 252 windows that it sampled
   * - IR drop, power at TT
     - 1.65% (VSS), 57.4 mW (estimates)
   * - ``rtl``, ``equiv``, ``gatesim``
     - pass, pass, pass

The development run on the first build's layout had failed ``rtl`` with 362 RTL registers and 355 netlist registers without a partner, most of them registers that synthesis merged across units (``completion.done_code`` into the writers' ``done_code``, the FIFO's ``read_row`` into the reader's ``read_id``), and the counters and pointers that read them. On the closing layout of the same netlist the check passed. Its result depends on the layout, and the cause is not found.

Own checks
----------

The own checks ran by hand on the closing layout with the commands of ``make own-checks`` (``checks.mk`` and ``flow.mk``), and again in ``make signoff`` after run 10, with the same results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift flush
     - pass, 16 chains, 14,538 flip-flops (chains of 961 and 962 flip-flops, and 118 in ``ring_clk``)
   * - Four-state reset
     - pass on the synthesized and the final netlist, 24 control outputs (34 bits) known after reset
   * - Vt mix
     - pass, 102 SLVT cells (0.15%), 127 RVT cells (0.19%) of 67,950
   * - Withdrawn shapes
     - pass, no ``fakeram7_64x256`` in the final netlist
   * - Floorplan and scan targets
     - pass, 55.0% at synthesis, 65.4% placed, 12 macros, 1,766 pins, 16 chains

What was not done
-----------------

- No clean build of a commit with the tree stage's name order was run, so no build has yet shown that two builds of one commit give the same layout.
- The cause of the different ``rtl`` results of runs 9, 10 and 11 on one layout was not found, and the check was not repeated.
- No clean ``make signoff`` of the commit with the released views was run, so no clean build has given SIGNOFF PASS.
- The deck ran on 51 of the die's 252 windows in each run, and the other windows were not checked.
