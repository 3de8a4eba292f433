Closing builds of the kept-encoding netlist and sign-off runs 12 to 14
======================================================================

Two clean builds ran on this machine (15 cores, 48 GB) with an empty ``build/`` folder each and 14 threads for the back end. The first built the layout from which the views were released, and sign-off run 12 judged it. The second, ``make signoff`` of commit 0266d9f (that release of the views), is the closing build: sign-off run 13 is its recorded run on the flow's own layout and sign-off run 14 its release run, both on 12 cores.

What changed since the closing build of commit 61e617e
------------------------------------------------------

- Synthesis keeps every state machine's RTL encoding (``synth -nofsm``, commit 0a5a3f8). The one recoded machine, the ring bridge's ``core_state``, had left a one-hot flip-flop without an RTL partner in sign-off run 10 (the RTL comparison record). The netlist has 59,561 cells and 8,781 um² (59,946 and 8,805 before).
- The finishing stage takes the driver of each net whose loads break Liberty's max_transition to its faster twin (``flow/slew_vt.tcl``, commit e0d18af). On the first build's layout a placement repair buffer, ``place4000`` (``BUFx5``), drove 55 loads over about 25 um, and sign-off's ``electrical`` check failed on ten of them::

      FAIL  electrical   11 of 13 items passed, 288 s
              fail slew/func/SS: 10 pins over; worst _96044_/C 0.3222 ns (at most 0.32), _69415_/C 0.3222 ns (at most 0.32)
              fail slew/shift/SS: 10 pins over; worst _96044_/C 0.3222 ns (at most 0.32), _69415_/C 0.3222 ns (at most 0.32)

  The finishing stage's own report of that layout listed the same ten pins (``final_electrical.rpt``, 320.08 to 322.22 ps against 320 ps). With ``place4000`` taken to ``BUFx5_ASAP7_75t_SL`` the worst load read 311.07 ps, no pin was over the limit, and hold stayed at +4.00 ps and setup at +27.45 ps on the stage's parasitics. The first build's finishing stage was run again with this step from its routed database, and its views were released from that layout (commit 0266d9f).

The first build
---------------

The flow of commit 0a5a3f8 ran from synthesis to the views in 1 h 48 min (routing 4,216 s and 28.0 GB), and its finishing stage again with the slew step of commit e0d18af in 452 s. The finishing stage took 113 cells to a slower twin for hold (FF hold +4.00 ps after) and none to a faster twin for setup (SS setup +27.45 ps before and after), and one driver to its faster twin for slew.

Sign-off run 12 judged that layout with its views (5 cores under ``nice``, beside the second build, not recorded): SIGNOFF PASS, 30 checks passed, in 1 h 36 min::

    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  electrical   13 of 13 items passed, 854 s
    PASS  slack        36 of 36 items passed, 857 s
    PASS  rtl          6 of 6 items passed, 2649 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS murex_dma: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``rtl`` check proved 14,550 RTL registers and 14,538 netlist registers with no second reading of the RTL, and its ``record`` check found its figures within 2% of the record of run 9. Its figures are given beside those of run 13 below.

The closing build
-----------------

``make signoff CI_CORES=12`` of commit 0266d9f in a clone with an empty ``build/`` folder. The flow ran from synthesis to the views in 1 h 51 min, and every stage's figures equalled the first build's: the same global route (593,603 and 603,652 um), the same router marker counts in every iteration (29,747, 4,459, 3,476, 98, 6, 6, 0), the same finishing swaps (113 for hold, none for setup, ``place4000`` for slew), and a final DEF, netlist, LEF and SS, TT and FF models equal byte for byte to the first build's. Peak memory is that of each stage's process (``/usr/bin/time``), and for the sign-off runs the sum over all processes of the run, sampled every 10 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 177 s
     - 0.41 GB
   * - floorplan, scan swap, power grid
     - 22, 19 and 100 s
     - 1.2 GB
   * - global placement
     - 498 s
     - 1.5 GB
   * - stitching and placement
     - 30 and 127 s
     - 1.2 GB
   * - tree stage
     - 430 s
     - 2.0 GB
   * - routing
     - 4,336 s
     - 27.6 GB
   * - finishing and Vt swaps
     - 431 and 23 s
     - 3.2 GB
   * - views, four sessions
     - 489 s
     - 1.6 GB
   * - sign-off run 13
     - 27.8 min
     - 25.3 GB in all its processes, 8.1 GB the largest
   * - sign-off run 14
     - 28.3 min
     - 21.9 GB in all its processes, 8.1 GB the largest
   * - own checks
     - 4.3 min
     - 6.1 GB

Sign-off run 13 on the flow's layout::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  electrical   13 of 13 items passed, 339 s
    PASS  slack        36 of 36 items passed, 351 s
    PASS  rtl          6 of 6 items passed, 1537 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS murex_dma: 29 passed; not applicable: frozen, antenna, levels, faults, record

Hold was met at every corner (``hold_missed: 0 of 6 hold items missed``), so ``make signoff`` ran no hold ECO, and the last run held the release bars on the same layout. Every figure of run 13 equalled run 12's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off runs 12 and 13
   * - setup, functional, SS, TT, FF
     - +27.5, +186.8, +268.3 ps
   * - setup, shift, SS
     - +1,080.4 ps
   * - hold, both modes, SS, TT, FF
     - +9.2, +7.3, +3.9 ps
   * - mean clock arrival of ``clk`` at SS, clock skew, clock-pin slew at TT, port register skew at SS
     - 286.4, 69.8, 59.7 and 30.1 ps
   * - static IR drop, VSS and VDD
     - 1.64% (11.5 mV) and 1.52% (10.6 mV)
   * - power at TT on the workload run (estimate)
     - 57.4 mW, 48.3 mW of it in the macros
   * - placed cells, cell area, utilization
     - 67,638, 10,969 um2, 65.3%
   * - wire, vias, router markers, deck markers on 51 of 252 windows
     - 464,189 um, 816,933, 0, 0 (26,014 in 17 rules that stock blocks break too)
   * - coverage, mutants
     - 98.95% and 98.80%, 29 of 30 and 19 of 20
   * - ``rtl``, ``equiv``, ``gatesim``
     - pass (14,550 RTL and 14,538 netlist registers), pass, pass

Sign-off run 14, the release run on the same layout::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS murex_dma: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equalled run 13's. ``make signoff`` took 2 h 52 min in all, with 27.6 GB at its peak (routing), and ended with status 0.

Worst paths of runs 13 and 14, both modes, each at its corner:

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

``final_closing.png`` is the routed layout of this build, ``units_closing.png`` its placed cells by unit and ``congestion_closing.png`` its global-route congestion (``make pictures`` on its ``grt.odb``).

.. image:: final_closing.png

Own checks
----------

``make own-checks`` ran in ``make signoff`` after run 14 on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift flush
     - pass, 16 chains and 14,537 flip-flops: chains 3, 7, 11 and 14 of 962 flip-flops, chains 0 to 2, 4 to 6, 8 to 10, 12 and 13 of 961, chain 15 (``ring_clk``) of 118
   * - Four-state reset
     - pass on the synthesized and the final netlist, 24 control outputs (34 bits) known after reset
   * - Vt mix
     - pass, 82 SLVT cells (0.12%) and 113 RVT cells (0.17%) of 67,638
   * - Withdrawn shapes
     - pass, no ``fakeram7_64x256`` in the final netlist
   * - Floorplan and scan targets
     - pass, 54.9% at synthesis, 65.3% placed, 12 macros, 1,766 pins, 14,537 flip-flops in 16 chains

Placement of the two builds
---------------------------

The two builds' databases were byte for byte equal up to the stitched database, and their placed databases differed in one flip-flop's orientation (``g_tc[1].controller.reader.response_data[40]_reg``, ``FN`` in the first and ``N`` in the second). The placement stage's ``optimize_mirroring`` had mirrored 19,255 cells in the first build and 19,254 in the second, with the same wire length before it (335,822.1 um). Run twice more on the first build's stitched database, with address randomization off (``setarch -R``), it mirrored 19,255 and 19,253 cells: one run equal to the first build, the other not. The command takes its candidates in the order of a table keyed by the nets' addresses, so its result depends on where the nets lie in memory. Two runs of the placement stage without it, on the same stitched database, gave the same database byte for byte, with 1.3% more wire length at placement (setup +49.9 ps against +55.4 ps at placement). Commit f57c3b9 dropped it from the placement stage, and commit d7b0d30 put it back, since a layout without it differs from the released one and needs a build that releases views of its own.

The orientation was put back by the tree stage's own ``optimize_mirroring``, after its detailed placement, so the two builds' tree reports, routes and final layouts were equal, and sign-off's ``rebuilt`` check found the views released from the first build equal to the closing build's in runs 13 and 14 (4 of 4 items: the LEF and the three models). Both calls stay in the flow of the release commit, so that a build of it still gives the released layout, and the weakness is listed: another build may place differently and then fail ``rebuilt``.

Not run
-------

- DRC on the windows that the deck did not sample in each run.
- A build of commit f57c3b9 (placement without ``optimize_mirroring``) to the views.
- The routing ECO on the closing layout.
