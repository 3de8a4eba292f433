Murex-DMA releases
==================

Each release hands ``murex_dma``, the event-triggered parameter-set DMA controller with four AXI4 masters, to chip integration as one hard block on ASAP7 at 1.25 ns at the slow corner: the frozen RTL, a layout and the views built from it. How the block is connected, clocked, reset, powered and timed at the SoC is given in the Murex-DMA integration notes, and its ports and registers in the Murex-DMA interface specification.

Release 1.2
-----------

Release 1.2 is commit 3c006d8. It changes the RTL in one place, the ring bridge's held tag, and the shift-mode constraints, and states the power-up order of the two resets; the flow, the outline and the locked limits are those of release 1.1. Its views (``views/``) were released with commit cc5675e from the layout of build D, the first build of its RTL and constraints (commit 7803d4e), and ``make signoff`` of cc5675e in a clean clone (build E) built the same layout and views again. Its recorded run, sign-off run 21, failed one check, ``crossings``, in the shift mode alone: with ``scan_en`` free there, the reset ports reach their synchronizers in that mode too, and the configuration listed the reset crossings for the functional mode only. Commit 3c006d8 lists them for the shift mode as well; the flow's inputs are those of cc5675e. ``make signoff`` of 3c006d8 in a clean clone with an empty build folder (build F) built the same layout and views again, byte for byte at every stage but the global-route database. Its figures are those of build F's recorded sign-off run (sign-off run 23, ``runs/signoff.csv``), of its release run (sign-off run 24) and of the own checks on its layout, recorded in ``runs/release_1_2.rst``. Both runs gave SIGNOFF PASS, ``rebuilt`` found the released views equal to build F's, and every own check passed, so release 1.2 is signed off. It replaces release 1.1, whose four-state reset simulation with ring traffic fails and whose shift mode timed only the ports and the free-clock registers.

What changed since 1.1
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Effect
   * - the bridge's held tag is loaded at each access from a ring-side toggle that the ring reset clears (``rtl/ring_bridge.sv``)
     - the held tag had no reset and was only toggled, so in a four-state simulation it stayed unknown and, at the first acknowledge, made the answer status, the ring handshake and the core side of the bridge unknown
     - the four-state reset simulation with ring accesses passes in every allowed power-up order; bench, coverage and mutants as before
   * - at power-up ``ring_rst_n`` must be low for four ``ring_clk`` cycles before ``rst_n`` is released, and no frame may target the block before ``rst_n`` is asserted (interface specification and integration notes, section Resets)
     - the core side of the bridge reads the ring side's request from the end of the core reset on, and no change of the bridge makes that request known before the ring reset has reached it without resetting registers that the other side is reading
     - the order in which the core reset ends first is outside the documents, and the own checks' test of the four-state check sees it fail
   * - the shift constraints leave ``scan_en`` free (``constraints/murex_dma.shift.sdc``)
     - held at 1, it disabled every clock gate's clock arc and every SE check, so the shift mode timed 785 of the 14,538 flip-flops' D pins and 22 of the 950 outputs, and the scan enable was timed in no mode
     - every scan flip-flop's D, SI and SE pin and every clock gate are timed in the shift mode, against the 10 ns clocks
   * - the reset crossings listed for the shift mode (``signoff/murex_dma.toml``)
     - with ``scan_en`` free in the shift mode, ``rst_n`` and ``ring_rst_n`` reach their synchronizers' first stages there too, and sign-off run 21 failed ``crossings`` on them
     - ``crossings`` passes in both modes
   * - the four-state reset simulation runs six power-up orders with ring writes and reads after them (``scripts/reset_xsim.py``)
     - the check released both resets together and sent no frame, so it could not show the fault above
     - fails on release 1.1's synthesized netlist, passes on 1.2's

Sign-off of 1.2
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - Verdict, recorded run on the flow's layout
     - SIGNOFF PASS, 29 checks passed, figures written to ``runs/signoff.csv``
     - sign-off run 23
   * - Verdict with the release bars, same layout
     - SIGNOFF PASS, 30 checks passed, record 19 of 19 equal
     - sign-off run 24
   * - Released views against the clean build
     - ``rebuilt`` 4 of 4: the LEF and the SS, TT and FF models equal
     - sign-off runs 23 and 24
   * - Stage outputs of builds D, E and F
     - equal byte for byte at every stage, the GDS, SPEF, DEF, netlists, views and the route and finishing databases included, but ``grt.odb``, which holds the same layout with its pin-access records in another order
     - ``runs/release_1_2.rst``
   * - Hold ECO
     - not run: run 23 met hold at every corner
     - ``make signoff`` of build F
   * - Own checks
     - all pass: scan flush, four-state reset in six power-up orders with ring accesses, Vt mix, withdrawn shapes, floorplan and scan targets, spare cells
     - ``make own-checks`` in build F
   * - Checks not applicable
     - frozen, antenna, levels, faults
     - sign-off runs 23 and 24

Figures of 1.2
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 23)
     - Release 1.1 (run 19)
   * - setup, functional at SS; shift at SS
     - +13.4 ps; +1,055.4 ps
     - +42.3 ps; +1,090.4 ps (gated registers untimed)
   * - ``scan_en`` into the SE pins, shift, setup at SS and hold at FF
     - +5,060.3 ps and +22.4 ps
     - not timed
   * - timed endpoints (sign-off's count)
     - 82,416
     - 65,910
   * - hold, both modes, SS, TT, FF
     - +17.1, +8.7, +4.0 ps
     - +15.6, +8.7, +3.9 ps
   * - clock-pin slew at TT (limit 60 ps, target 54 ps)
     - 43.7 ps
     - 35.6 ps
   * - mean ``clk`` arrival at SS, register skew, port register skew
     - 282.7, 77.4 and 32.7 ps
     - 283.6, 63.7 and 26.0 ps
   * - static IR drop, VSS and VDD
     - 1.66% (11.6 mV) and 1.53% (10.7 mV)
     - 1.66% (11.6 mV) and 1.53% (10.7 mV)
   * - power at TT on the workload run (estimate)
     - 59.6 mW, 48.3 mW of it in the macros
     - 59.5 mW, 48.3 mW
   * - placed cells with the spares, cell area, utilization
     - 70,059, 11,373 um2, 67.2%
     - 69,770, 11,348 um2, 67.0%
   * - hold cells
     - 3,797
     - 3,812
   * - wire, vias, router markers
     - 469,398 um, 838,008, 0
     - 464,193 um, 832,928, 0
   * - coverage, mutants
     - 98.95% and 98.80%, 29 of 30 and 19 of 20
     - the same
   * - SLVT and RVT cells
     - 164 (0.24%) and 73
     - 171 (0.25%) and 110

The worst paths of run 23, each at its corner: setup at SS +13.4 ps, from ``g_queue[3].queue.fill[4]_reg`` to ``arbiter.write_credits[13]_reg``; setup at FF +273.3 ps; hold at SS +17.1 ps, from ``g_tc[2].controller.queue.dst_addr[0][34]_reg`` to the scan input of ``g_tc[2].controller.queue.dst_addr[2][34]_reg``; hold at FF +4.0 ps, from ``g_tc[3].controller.writer.realigner.first_out_reg`` to the scan input of ``g_tc[3].controller.writer.data_buffer.entry[0][0]_reg``.

DRC windows
~~~~~~~~~~~

Each sign-off run checks 51 of the die's 252 windows. Drc runs with seeds 1 to 9 on build D's layout, whose GDS equals build F's, each with an output folder of its own, covered 211 of the 252 windows with the draw of sign-off run 23 (which run 21 drew too), 83.7% of the die, all clean (``runs/release_1_2.rst``, section DRC windows). 28 of the 41 windows that no run drew lie over or between the SRAM macros.

Open items of 1.2
~~~~~~~~~~~~~~~~~

- Setup at SS is +13.4 ps, against +42.3 ps on release 1.1's layout, and hold at FF +4.0 ps, closed in the finishing stage by Vt twins.
- The clock arrivals of the registers spread over 77.4 ps at SS and 46.0 ps at FF, over the plan's budgets of 70 and 40 ps (63.7 ps at SS on release 1.1).
- Hold cells number 3,797, above the plan's 3,500; 2,084 stand on scan steps, 515 of them added at the global route stage.
- 41 of the 252 windows, 28 of them over or between the macros, have not been checked by sign-off's DRC deck.
- The global-route database ``grt.odb`` differs between builds in the order of the pin-access records that the setup repair adds; the layout, the route and finishing databases, DEF, GDS, SPEF, netlists and views are equal.
- ``scan_en`` reaches its SE pins through a hold cell, a ``BUFx8`` and 24 ``BUFx24`` in series, 2.2 ns from the port to the last pin at SS, with five unloaded buffers left on it.
- No metal-only fix has yet been made with the spare cells; the routing ECO was not run on the 1.2 layout, and no ECO layout has been signed off. The spare gates and ties have their supply pins tied only from the finishing stage on.
- A development run on a layout of release 1.0's development (commit d03527b) failed ``rtl`` with 362 RTL registers without a partner; it has not been seen since, and its cause is not found.
- Mutants 12 and 94 survive, as in release 1.1.
- The SRAM macros have typical-only timing views with a 10% derate, so power, IR drop and every timing figure of a macro path are estimates.

Release 1.1
-----------

Release 1.1 is commit c7b07dc: the frozen RTL in the frozen outline, against the same locked limits, with a build that repeats, a clock leaf slew target of 54 ps at TT, and spare cells for metal-only fixes. Its views (``views/``) were released with commit bab0103 from the layout of build A, the first build of its scripts; commit c7b07dc then took the dates of writing out of the GDS and SPEF files, which left the layout, the LEF and the Liberty models unchanged. ``make signoff`` of c7b07dc in a clean clone with an empty build folder (build C) built the same layout again: every stage's output equals build A's byte for byte, the GDS, SPEF, DEF, netlists and views included, but the route and finishing stages' databases, which hold the same layout and differ in the order of their pin-access records. Its figures are those of build C's recorded sign-off run (sign-off run 19, ``runs/signoff.csv``), of its release run (sign-off run 20) and of the own checks on its layout, recorded in ``runs/release_1_1.rst``; they equal those of build B (runs 17 and 18), the clean build of bab0103. Both runs gave SIGNOFF PASS, ``rebuilt`` found the released views equal to build C's, and every own check passed, so release 1.1 is signed off. It replaces release 1.0, whose clean rebuild failed (below).

What changed since 1.0, and why
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Why
     - Effect
   * - ``optimize_mirroring`` replaced by the flow's own mirroring in the order of the cells' names (``flow/mirror.tcl``), in the placement and tree stages and after the route stage's legalisation
     - it orders its work by the nets' addresses in memory, so a clean build of 1.0 left the released layout in the tree stage and failed ``rebuilt``
     - every stage's output of the two builds of 1.1 equal byte for byte; wire and setup at placement and after the tree as with ``optimize_mirroring`` (331,835 against 331,567 um and +55.24 against +55.42 ps at placement)
   * - clock leaves of at most 14 loads over 18 um, larger leaf cells, and a flow stop where a clock pin reads over 54 ps at TT after routing (44 ps on the tree stage's estimate)
     - 1.0's clock pins read 59.7 ps at TT, and 62.29 ps in its failed rebuild, against 60 ps
     - worst clock pin 35.6 ps at TT; mean insertion 283.6 ps at SS; 1,400 more clock cells
   * - 53 spare groups (689 cells of 13 kinds and 53 ties), placed per unit after global placement
     - a fix after tape-out should need new metal only
     - every register within 20.5 to 43.7 um of a group of its unit; ``structure``, ``equiv``, ``rtl`` and ``gatesim`` pass with them
   * - the finishing stage ties the spare gates and ties to the supplies
     - ``global_connect`` skips ``dont_touch`` cells, and sign-off's ``grid`` check failed on their 1,378 supply pins on build A's first finished layout
     - ``grid`` and ``ir`` pass
   * - ``make signoff`` writes the processor, cores and thread counts of the build (``build/signoff/machine.txt``); the own checks gain ``make spare-cells``
     - a build record must name its machine
     - 
   * - the GDS is written with zero record dates, each SPEF with the date line ``*DATE "not recorded"`` (``flow/spef_date.sh``), and the finishing stage's picture without time chunks (commit c7b07dc)
     - the writers stamped the time of writing, so the two builds of bab0103 differed in those files
     - the GDS and SPEF files of builds A and C equal byte for byte; the layout and views unchanged

Sign-off of 1.1
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Run
   * - Verdict, recorded run on the flow's layout
     - SIGNOFF PASS, 29 checks passed, figures written to ``runs/signoff.csv``
     - sign-off run 19
   * - Verdict with the release bars, same layout
     - SIGNOFF PASS, 30 checks passed, record 19 of 19 equal
     - sign-off run 20
   * - Released views against the clean build
     - ``rebuilt`` 4 of 4: the LEF and the SS, TT and FF models equal
     - sign-off runs 19 and 20
   * - Stage outputs of the two builds
     - equal byte for byte at every stage, the GDS, SPEF, DEF, netlists and views included, but ``grt.odb``, ``route.odb`` and ``final.odb``, which hold the same layout with their pin-access records in another order
     - builds A and C (``runs/release_1_1.rst``)
   * - Hold ECO
     - not run: run 19 met hold at every corner
     - ``make signoff`` of build C
   * - Own checks
     - all pass: scan flush, four-state reset, Vt mix, withdrawn shapes, floorplan and scan targets, spare cells
     - ``make own-checks`` in build C
   * - Checks not applicable
     - frozen, antenna, levels, faults
     - sign-off runs 19 and 20

Figures of 1.1
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 19)
     - Release 1.0 (run 13)
   * - setup, functional at SS; shift at SS
     - +42.3 ps; +1,090.4 ps
     - +27.5 ps; +1,080.4 ps
   * - hold, both modes, SS, TT, FF
     - +15.6, +8.7, +3.9 ps
     - +9.2, +7.3, +3.9 ps
   * - clock-pin slew at TT (limit 60 ps, target 54 ps)
     - 35.6 ps
     - 59.7 ps
   * - mean ``clk`` arrival at SS, register skew, port register skew
     - 283.6, 63.7 and 26.0 ps
     - 286.4, 69.8 and 30.1 ps
   * - static IR drop, VSS and VDD
     - 1.66% (11.6 mV) and 1.53% (10.7 mV)
     - 1.64% and 1.52%
   * - power at TT on the workload run (estimate)
     - 59.5 mW, 48.3 mW of it in the macros
     - 57.4 mW, 48.3 mW
   * - placed cells with the spares, cell area, utilization
     - 69,770, 11,348 um2, 67.0%
     - 67,638, 10,969 um2, 65.3%
   * - spare cells
     - 53 groups, 689 cells and 53 ties
     - none
   * - hold cells
     - 3,812
     - 3,765
   * - wire, vias, router markers
     - 464,193 um, 832,928, 0
     - 464,189 um, 816,933, 0
   * - coverage, mutants
     - 98.95% and 98.80%, 29 of 30 and 19 of 20
     - the same
   * - SLVT and RVT cells
     - 171 (0.25%) and 110
     - 82 (0.12%) and 113

The worst paths of run 19, each at its corner (those of run 17): setup at SS +42.3 ps, from ``g_tc[3].controller.reader.response_id[0]_reg`` to the clock gating check of the gate copy ``_96581__region2``; setup at FF +273.0 ps, from ``evt[59]`` to ``events.missed_any_reg``; hold at SS +15.6 ps, from ``g_tc[1].controller.request[136]_reg`` to ``g_tc[1].controller.reader.generator.array_addr[16]_reg``; hold at FF +3.9 ps, from ``m3_axi_rdata[99]`` to ``g_tc[3].controller.reader.response_data[99]_reg``.

DRC windows
~~~~~~~~~~~

Each sign-off run checks 51 of the die's 252 windows. Drc runs with further seeds on the release layout, each with an output folder of its own, covered 230 of the 252 windows with the draw of sign-off run 17 (which runs 18 to 20 drew again), 91.3% of the die, all clean: seeds 1 to 6, 10, 13, 15, 16, 20 and 21 (``runs/release_1_1.rst``, section DRC windows). Seeds 7, 8, 9, 11, 12, 14, 17, 18 and 19 were stopped before their deck ran, since their draws added few windows, and are not counted. The 22 windows that no run drew lie over the SRAM macros, but three.

Open items of 1.1
~~~~~~~~~~~~~~~~~

- Hold cells number 3,812, above the plan's 3,500. 2,125 stand on scan steps, 594 of them added at the global route stage; the chains are walked in tree order on the tree stage's estimate, not on the routed arrivals (the plan, section Clock structure).
- 22 of the 252 windows, over the macros but three, have not been checked by sign-off's DRC deck.
- The route stage's databases, and the finishing stage's after them, differ between builds in the order of the pin-access records that the setup repair adds for the cells it takes to SLVT; the layout they hold, the DEF, GDS, SPEF, netlists and views are equal. That order follows the run, and is not pinned.
- Hold at FF is +3.9 ps, closed in the finishing stage by Vt twins.
- No metal-only fix has yet been made with the spare cells; the routing ECO was not run on the 1.1 layout, and no ECO layout has been signed off. The spare gates and ties have their supply pins tied only from the finishing stage on.
- A development run on a layout of release 1.0's development (commit d03527b) failed ``rtl`` with 362 RTL registers without a partner; it has not been seen since, and its cause is not found.
- Mutants 12 and 94 survive, as in release 1.0.
- The SRAM macros have typical-only timing views with a 10% derate, so power, IR drop and every timing figure of a macro path are estimates.

Release 1.0
-----------

Release 1.0 hands ``murex_dma``, the event-triggered parameter-set DMA controller with four AXI4 masters, to chip integration as one hard block on ASAP7 at 1.25 ns at the slow corner. It consists of the frozen RTL, the closing layout and the views built from it. How the block is connected, clocked, reset, powered and timed at the SoC is given in the Murex-DMA integration notes, and its ports and registers in the Murex-DMA interface specification.

Release 1.0 is commit 0266d9f. It is made from the closing layout, the flow's own layout of the clean ``make signoff`` of that commit, whose last sign-off step is ``signoff run --release``. Its figures are those of that build's recorded sign-off run (sign-off run 13, ``runs/signoff.csv``), of its release run (sign-off run 14), both recorded in ``runs/signoff_run13.rst``, and of the own checks on that layout. Both runs gave SIGNOFF PASS, and every own check passed, so release 1.0 is signed off. An earlier version of this note named commit c49e32b as release 1.0 without a sign-off; that commit is replaced by this one.

Rebuild of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

A clean build of release 1.0 does not repeat it. A later ``make signoff`` of commit c405e49, whose flow equals that of 0266d9f, in a fresh clone with an empty build folder and 14 back-end threads, on a machine of the same kind (15 cores, 48 GB), took 1 h 55 min and exited 2. Its recorded run and its ``--release`` run both gave ``SIGNOFF FAIL murex_dma (not signed off)``, each failing two checks:

- ``rebuilt``, 1 of 4 items: the SS, TT and FF models differ from the released ones in 2,091, 1,911 and 1,793 entries, for example the ``m0_axi_arready`` rise constraint at SS, -30.67121 against -29.14307 ps; the LEF is equal.
- ``clocks``, 14 of 16 items: the clock-pin slew at TT read 62.29 ps against 60 ps, at ``completion.null_bits[28]_reg/CLK``, in the functional and the shift mode, 5 of 14,537 pins over.

Every other check passed, the own checks too: setup +28.5 ps, hold +4.0 ps, power 57.36 mW, 67,638 cells. Its placement mirrored 19,254 cells (the release's builds 19,255 and 19,254), its first global route came to 593,603 um as in the release's builds and its second to 603,662 um against 603,652, its detailed route took 8 iterations against 7, and its finishing stage made 127 hold swaps against 113 and no slew swap against one. Its databases equal the release builds' up to placement (MD5 of ``place.odb`` 004ffb9a0e07, the closing build's) and part at the tree stage (``cts.odb`` c111e4f1030a against b73916afe1e2). Two runs of the tree stage on the closing build's placement database gave equal databases after every step up to ``optimize_mirroring`` and different ones after it, one of them c111e4f1030a. So the statement above, that a clean build of the release commit gives SIGNOFF PASS, held for the project's two builds only and does not hold for release 1.0 in general. Release 1.1 is to mend this.

Contents
~~~~~~~~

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
~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Hold cells number 3,765, above the plan's 3,500.
- The placement and tree stages' ``optimize_mirroring`` orders its work by the nets' addresses in memory, so two builds can place a few cells in other orientations. The two builds of the release commit differed in one flip-flop after placement and were equal after the tree. A build that stays different would fail ``rebuilt``. Dropping both calls changes the layout and waits for a build that releases views of its own.
- The routing ECO (``make eco``) is shown on the layout of the second route and on the layout of commit 61e617e, but not on the closing layout, and no sign-off run judged its output (``runs/eco_routing.rst``).
- Sign-off's DRC deck ran on 51 of the die's 252 windows in each run.
- A development run on the layout of commit d03527b failed ``rtl`` with 362 RTL registers without a partner; it has not been seen since, and its cause is not found.

The SRAM macros have typical-only timing views, which the constraints derate by 10%, and no layout in the kit, so their area is empty in the GDS. Power, IR drop and every timing figure of a path to or from a macro pin are estimates. The margins are thin: setup at SS is +27.5 ps, hold at FF +3.9 ps (closed in the finishing stage by Vt twins) and the clock-pin slew at TT 59.7 ps against 60 ps. The Liberty models carry no on-chip variation and give each output's latest path only, so the integration notes give the margins that the SoC adds where it times the block's ports with them rather than flat.

Two mutants of the drawn 30 survive in sign-off run 13, as in the runs before it. Survivor 12 holds a controller clock gate's scan enable at 1, so the gate stays open in functional mode, and survivor 94 holds the ring bridge's ``request_seen_low`` at 0, so the read data is loaded while an access whose request fell is still running. No bench run tells either apart from the design yet. Both stay listed, and neither was removed by a change to the design.

What was not run
~~~~~~~~~~~~~~~~

- DRC on the 201 windows that the deck did not sample in each run.
- A shift-mode Liberty model of the closing layout, and the flat shift comparison at FF.
- The routing ECO (``make eco``) on the closing layout, and any sign-off run of a layout that it made.
- Timing of the block inside the SoC, and any silicon measurement.

Rebuilding
~~~~~~~~~~

``make signoff`` builds everything from a clean checkout and runs sign-off and the own checks. The views of a layout are built with ``make views LAYOUT_DIR=<layout folder>``, the released copies with ``make views-release`` and the same folder, and ``signoff run signoff/murex_dma.toml -D layout=<layout folder>`` then checks them against that layout.
