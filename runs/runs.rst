Runs
====

Each row is one run of the flow on the full-size ``murex_dma``. Setup slack is at the SS corner with 5% derates, 10% on the SRAM macros and 40 ps of uncertainty, and hold slack is at the FF corner. Before the clock tree both use ideal clocks and placement parasitics. Every figure that times an SRAM path rests on the typical-only macro views, so it is an estimate.

The RTL and script columns give the commit that each run was built from. Where a run began before its scripts were committed, the column gives the time at which it began and the first commit after it that changes those scripts. The sign-off rows give the checkout of the constraints and the sign-off configuration, and the layout comes from the scripts of the row that they name.

Place 1 and place 2 ran on the RTL of a7ae685. Synthesis of that RTL gives their 69,440 cells with the synthesis script of a7ae685 and their 63,479 cells with that of 2ae2fd7, while the RTL of b2d7f06 gives 63,381. The RTL of place 4 was committed in 664681c eleven minutes after the run began, and synthesis of 664681c with the script of 2ae2fd7 reproduces its netlist byte for byte. Every later run starts from that netlist, so all of them are on 664681c, the frozen RTL.

``make pictures`` draws the placed cells by unit and the global-route congestion of a database (``PICTURE_DB``, by default ``build/flow/grt.odb``) into ``build/pictures``. A routed layout's pictures are kept here as ``units_RUN.png`` and ``congestion_RUN.png`` under the name of its row (``units_route2.png``), and the closing layout's as ``units_closing.png`` and ``congestion_closing.png``. Those two and ``final_closing.png``, the routed layout, are of the closing build of commit 0266d9f (:doc:`signoff_run13`), and ``units_release_1_1.png``, ``congestion_release_1_1.png`` and ``final_release_1_1.png`` of build A of release 1.1, whose layout build B repeats (:doc:`release_1_1`).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Scripts
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place 1
     - a7ae685
     - a7ae685
     - placement
     - +88.3
     - 0
     - -10.8
     - not run
     - not run
     - 9,321 at synthesis
     - :doc:`place_run1`
   * - place 2
     - a7ae685
     - uncommitted at 07:03, nearest commit 2ae2fd7
     - placement
     - +66.1
     - 0
     - -10.6
     - not run
     - not run
     - 8,886 at synthesis
     - :doc:`place_run1`
   * - place 4
     - 664681c
     - uncommitted at 08:03, nearest commit 2ae2fd7
     - placement
     - +49.6
     - 0
     - -13.2
     - not run
     - not run
     - 9,028 at synthesis
     - :doc:`place_run4`
   * - tree 1
     - 664681c
     - 2ae2fd7, committed as the run began
     - clock tree, scan by location
     - +7.7
     - 0
     - -133.4
     - not run
     - not run
     - 12,070 with hold buffers
     - :doc:`cts_scan_order`
   * - tree 2
     - 664681c
     - uncommitted at 09:01, nearest commit a3832bf
     - clock tree, scan by clock gate
     - -2.9
     - -2.9
     - +5.5
     - did not converge
     - not run
     - 12,111 with hold buffers
     - :doc:`cts_scan_order`
   * - route 1
     - 664681c
     - fc4b547, finishing uncommitted at 10:47, nearest commit 17918ce
     - detailed route, 5 iterations
     - +17.5
     - 0
     - -146.8
     - 0
     - 4 (router)
     - 12,071
     - :doc:`route_first_pass`
   * - sign-off 1
     - 664681c
     - 17918ce
     - whole sign-off run on route 1
     - +17.5
     - 0
     - -142.0
     - 0
     - 4 (router), 0 (deck)
     - 11,952
     - :doc:`signoff_run1`
   * - tree 3
     - 664681c
     - uncommitted at 11:57, nearest commit b15130c
     - clock tree, chains by leaf net after the tree, port buffers
     - +2.7
     - 0
     - +7.4
     - did not converge (stopped at 29 extra iterations)
     - not run
     - 12,081 (15,398 with macros)
     - :doc:`cts_scan_order`
   * - tree 4
     - 664681c
     - uncommitted at 12:23, nearest commit b15130c
     - clock tree, chains walked after the tree, delay cells for hold
     - +6.5
     - 0
     - +2.7
     - 0 after 5 extra iterations
     - not run
     - 12,239 (15,556 with macros)
     - :doc:`cts_scan_order`
   * - route 2
     - 664681c
     - uncommitted at 12:29, nearest commit b15130c
     - detailed route, clean after 5 iterations
     - +9.8
     - 0
     - -3.2
     - 0
     - 0 (router)
     - 12,251 (15,568 with macros)
     - :doc:`route_second_pass`
   * - sign-off 2
     - 664681c
     - 34ae6e9
     - whole sign-off run on route 2
     - +11.7
     - 0
     - -3.2
     - 0
     - 0 (router), 0 (deck)
     - 12,133
     - :doc:`signoff_run2`
   * - ECO 1
     - 664681c
     - uncommitted at 14:10, nearest commit a784643
     - ECO on route 2, stopped in its detailed route
     - not measured
     - not measured
     - not measured
     - 0
     - 1,047,470 at 30% of iteration 0
     - not measured
     - :doc:`signoff_run2`
   * - ECO 2
     - 664681c
     - uncommitted at 15:38, nearest commit ae37d7a
     - hold ECO without new wires on route 2, five cells to RVT
     - +11.7
     - 0
     - +0.2
     - 0
     - 0 (router), 0 (deck)
     - 12,133
     - :doc:`signoff_run3`
   * - sign-off 3
     - 664681c
     - 921ace0
     - whole sign-off run on ECO 2
     - +11.7
     - 0
     - +0.2
     - 0
     - 0 (router), 0 (deck)
     - 12,133
     - :doc:`signoff_run3`
   * - sign-off 4
     - 664681c
     - pending list uncommitted at 15:58, nearest commit ae37d7a
     - whole sign-off run on ECO 2 with the pending list narrowed
     - +11.7
     - 0
     - +0.2
     - 0
     - 0 (router), 0 (deck)
     - 12,133
     - :doc:`signoff_run3`
   * - trees A to G, F2, F3, V1
     - 664681c
     - 8ebd845 for F3, the others uncommitted variants of it, one placement of 8ebd845
     - tree stage, one folder each
     - -0.8 to +11.7 (F3 +5.9)
     - not measured
     - -6.2 to +8.4 (F3 -0.3)
     - not run
     - not run
     - not measured
     - :doc:`clock_structure`
   * - route 3
     - 664681c
     - 8ebd845
     - routed and finished, 14 threads
     - +6.2
     - 0
     - -1.5
     - 0
     - 0 (router)
     - 11,231
     - :doc:`route_third_pass`
   * - sign-off 5
     - 664681c
     - 22bb52e
     - whole sign-off run on route 3
     - +4.2
     - 0
     - -0.8
     - 0
     - 0 (router), clean (deck)
     - 11,231
     - :doc:`route_third_pass`
   * - closing build (sign-off 6)
     - 664681c
     - 85eed34, clean checkout, ``make signoff``
     - whole sign-off run on the flow's layout
     - +5.2
     - 0
     - -2.0
     - 0
     - 0 (router), clean (deck)
     - 11,226
     - :doc:`signoff_run6`
   * - sign-off 7
     - 664681c
     - 85eed34, same build
     - hold ECO of two cells and a whole run
     - +5.2
     - 0
     - -0.5
     - 0
     - 0 (router), clean (deck)
     - 11,226
     - :doc:`signoff_run6`
   * - sign-off 8
     - 664681c
     - 10e8172, a copy of the same build
     - hold ECO of five cells and a whole run, SIGNOFF OPEN (``rtl`` as a tool fault)
     - +5.2
     - 0
     - +0.4
     - 0
     - 0 (router), clean (deck)
     - 11,226
     - :doc:`signoff_run6`
   * - first closing build
     - 664681c
     - d03527b, clean checkout, ``make signoff``; finishing stage again with 9381668
     - views; the sign-off step stopped at once (``--release`` with ``--record``), a development run on 4 cores failed ``rtl`` only
     - +10.3 (development run)
     - 0
     - +4.0 (development run)
     - 0
     - 0 (router), clean (deck)
     - 10,989
     - :doc:`signoff_run9`
   * - closing build (sign-off 9)
     - 664681c
     - 61e617e, clean checkout, ``make signoff``
     - whole recorded sign-off run on the flow's layout, SIGNOFF FAIL (``rebuilt`` alone)
     - +11.1
     - 0
     - +4.0
     - 0
     - 0 (router), clean (deck, 51 of 252 windows)
     - 10,989
     - :doc:`signoff_run9`
   * - sign-off 10
     - 664681c
     - 61e617e, same build
     - whole sign-off run with the release bars, on the views released before run 9: SIGNOFF FAIL (``rebuilt``, and ``rtl`` on 87 bridge registers)
     - +11.1
     - 0
     - +4.0
     - 0
     - 0 (router), clean (deck, 51 of 252 windows)
     - 10,989
     - :doc:`signoff_run9`
   * - sign-off 11
     - 664681c
     - 9234494 (views released from the closing layout), the closing build's layout
     - whole sign-off run with the release bars, SIGNOFF PASS
     - +11.1
     - 0
     - +4.0
     - 0
     - 0 (router), clean (deck, 51 of 252 windows)
     - 10,989
     - :doc:`signoff_run9`
   * - first build of the kept encoding (sign-off 12)
     - 664681c
     - 0a5a3f8, clean checkout, flow to the views; finishing stage again with e0d18af
     - whole sign-off run on the flow's layout, not recorded: SIGNOFF PASS (the first finishing stage failed ``electrical`` on 10 pins)
     - +27.5
     - 0
     - +3.9
     - 0
     - 0 (router), clean (deck, 51 of 252 windows)
     - 10,969
     - :doc:`signoff_run13`
   * - closing build (sign-off 13)
     - 664681c
     - 0266d9f, clean checkout, ``make signoff``
     - whole recorded sign-off run on the flow's layout: SIGNOFF PASS, 29 checks, ``rebuilt`` equal
     - +27.5
     - 0
     - +3.9
     - 0
     - 0 (router), clean (deck, 51 of 252 windows)
     - 10,969
     - :doc:`signoff_run13`
   * - sign-off 14
     - 664681c
     - 0266d9f, same build
     - whole sign-off run with the release bars: SIGNOFF PASS, 30 checks, record 19 of 19 equal
     - +27.5
     - 0
     - +3.9
     - 0
     - 0 (router), clean (deck, 51 of 252 windows)
     - 10,969
     - :doc:`signoff_run13`
   * - tree 1.1-a
     - 664681c
     - uncommitted at 17:46, nearest commit 8bf2977 (leaves of 18 loads over 20 um)
     - tree stage on the 1.1 placement with 52 spare groups
     - +12.9
     - 0
     - +1.1
     - not run
     - not run
     - 3,319 hold cells; worst clock pin 41.3 ps at TT (estimate)
     - :doc:`release_1_1`
   * - build A of release 1.1
     - 664681c
     - 8bf2977, finishing stage of bab0103
     - routed, finished and views (released in bab0103)
     - +42.3
     - 0
     - +3.9
     - 0
     - 0 (router, 6 iterations)
     - 11,348
     - :doc:`release_1_1`
   * - sign-off 15
     - 664681c
     - 8bf2977, build A before the finishing stage of bab0103
     - partial run (no drc, function checks or record) on build A's first finished layout: grid and ir failed on the spare cells' open supply pins, 20 checks passed
     - +42.3
     - 0
     - +3.9
     - 0
     - not run
     - 11,348
     - :doc:`release_1_1`
   * - sign-off 16
     - 664681c
     - bab0103, build A
     - ``power`` and ``ir`` alone on build A's finished layout (and ``grid`` and ``placement`` in a run of their own): pass, 1.66% drop on VSS
     - 
     - 
     - 
     - 
     - 
     - 11,348
     - :doc:`release_1_1`
   * - build B of release 1.1 (sign-off 17)
     - 664681c
     - bab0103, clean clone, empty build folder
     - ``make signoff``: every stage equal to build A's; recorded run SIGNOFF PASS, 29 checks, record written
     - +42.3
     - 0
     - +3.9
     - 0
     - 0 (router), clean (deck, 51 of 252 windows)
     - 11,348
     - :doc:`release_1_1`
   * - sign-off 18
     - 664681c
     - bab0103, same build
     - whole sign-off run with the release bars
     - +42.3
     - 0
     - +3.9
     - 0
     - 0 (router), clean (deck, the same 51 windows)
     - 11,348
     - :doc:`release_1_1`
   * - drc runs, seeds 1 to 6, 10, 13, 15, 16, 20, 21
     - 664681c
     - bab0103, build A's layout
     - ``signoff run --only drc --seed N``, 2 cores each under ``nice``: all clean; with run 17, 230 of 252 windows
     - 
     - 
     - 
     - 
     - clean (deck)
     - 
     - :doc:`release_1_1`
   * - build A with the dates pinned
     - 664681c
     - c7b07dc, build A's folder
     - ``make views``: the route stage's SPEF date step, finishing stage and views redone; outputs equal to those before but for the dates, views equal to the released ones
     - +42.3
     - 0
     - +3.9
     - 0
     - 0 (router)
     - 11,348
     - :doc:`release_1_1`
   * - build C of release 1.1 (sign-off 19)
     - 664681c
     - c7b07dc, clean clone, empty build folder
     - ``make signoff``: every stage equal to build A's but three databases (pin-access record order); recorded run SIGNOFF PASS, 29 checks, record equal to run 17's
     - +42.3
     - 0
     - +3.9
     - 0
     - 0 (router), clean (deck, the 51 windows of run 17)
     - 11,348
     - :doc:`release_1_1`
   * - sign-off 20
     - 664681c
     - c7b07dc, same build
     - whole sign-off run with the release bars: SIGNOFF PASS, 30 checks, record 19 of 19 equal
     - +42.3
     - 0
     - +3.9
     - 0
     - 0 (router), clean (deck, the same 51 windows)
     - 11,348
     - :doc:`release_1_1`
   * - route stage's first steps, four pairs of runs
     - 664681c
     - c7b07dc, build A's tree-stage database
     - ``pin_access`` alone twice: equal; lines 1 to 54 of ``flow/route.tcl`` twice: ``grt.odb`` differs (pin-access records), guides equal; twice more with address randomization off, and twice with one thread for the repair: those differ too; twice with a second ``pin_access`` after the repair: pattern numbers equal, 2,577 bytes still differ
     - 
     - 
     - 
     - 0
     - 
     - 
     - :doc:`release_1_1`
   * - build D, the layout of the views
     - 7803d4e
     - 7803d4e
     - the views; its recorded sign-off run stopped at ``rebuilt`` against release 1.1's views
     - +13.4
     - 0
     - +4.0
     - 0
     - 0 (router)
     - 11,373
     - :doc:`release_1_2`
   * - sign-off 21
     - 7803d4e
     - cc5675e, build E (equal to build D)
     - whole sign-off run: SIGNOFF FAIL, 28 checks passed, ``crossings`` failed on the reset ports in the shift mode
     - +13.4
     - 0
     - +4.0
     - 0
     - 0 (router), clean (deck, 51 windows)
     - 11,373
     - :doc:`release_1_2`
   * - sign-off 22
     - 7803d4e
     - cc5675e, build E
     - release run, stopped after its first checks
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_1_2`
   * - sign-off 23
     - 7803d4e
     - 3c006d8, build F (equal to build D)
     - whole sign-off run: SIGNOFF PASS, 29 checks, figures recorded
     - +13.4
     - 0
     - +4.0
     - 0
     - 0 (router), clean (deck, the same 51 windows)
     - 11,373
     - :doc:`release_1_2`
   * - sign-off 24
     - 7803d4e
     - 3c006d8, same build
     - whole sign-off run with the release bars: SIGNOFF PASS, 30 checks, record 19 of 19 equal
     - +13.4
     - 0
     - +4.0
     - 0
     - 0 (router), clean (deck)
     - 11,373
     - :doc:`release_1_2`
   * - drc runs, seeds 1 to 9
     - 7803d4e
     - build D's layout
     - the kit's deck on 51 windows each, 211 of 252 in the union with run 23
     - 
     - 
     - 
     - 
     - clean
     - 
     - :doc:`release_1_2`
