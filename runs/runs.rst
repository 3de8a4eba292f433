Runs
====

Each row is one run of the flow on the full-size ``murex_dma``. Setup slack is at the SS corner with 5% derates, 10% on the SRAM macros and 40 ps of uncertainty, and hold slack is at the FF corner. Before the clock tree both use ideal clocks and placement parasitics. Every figure that times an SRAM path rests on the typical-only macro views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place 1
     - 06:13
     - placement
     - +88.3
     - 0
     - -10.8
     - not run
     - not run
     - 9,321 at synthesis
     - :doc:`place_run1`
   * - place 2
     - 07:03
     - placement
     - +66.1
     - 0
     - -10.6
     - not run
     - not run
     - 8,886 at synthesis
     - :doc:`place_run1`
   * - place 4
     - 08:03
     - placement
     - +49.6
     - 0
     - -13.2
     - not run
     - not run
     - 9,028 at synthesis
     - :doc:`place_run4`
   * - tree 1
     - 08:03
     - clock tree, scan by location
     - +7.7
     - 0
     - -133.4
     - not run
     - not run
     - 12,070 with hold buffers
     - :doc:`cts_scan_order`
   * - tree 2
     - 08:03
     - clock tree, scan by clock gate
     - -2.9
     - -2.9
     - +5.5
     - did not converge
     - not run
     - 12,111 with hold buffers
     - :doc:`cts_scan_order`
   * - route 1
     - 08:03
     - detailed route, 5 iterations
     - +17.5
     - 0
     - -146.8
     - 0
     - 4 (router)
     - 12,071
     - :doc:`route_first_pass`
   * - sign-off 1
     - 08:03
     - whole sign-off run on route 1
     - +17.5
     - 0
     - -142.0
     - 0
     - 4 (router), 0 (deck)
     - 11,952
     - :doc:`signoff_run1`
   * - tree 3
     - 08:03
     - clock tree, chains by leaf net after the tree, port buffers
     - +2.7
     - 0
     - +7.4
     - did not converge (stopped at 29 extra iterations)
     - not run
     - 12,081 (15,398 with macros)
     - :doc:`cts_scan_order`
   * - tree 4
     - 08:03
     - clock tree, chains walked after the tree, delay cells for hold
     - +6.5
     - 0
     - +2.7
     - 0 after 5 extra iterations
     - not run
     - 12,239 (15,556 with macros)
     - :doc:`cts_scan_order`
   * - route 2
     - 08:03
     - detailed route, clean after 5 iterations
     - +9.8
     - 0
     - -3.2
     - 0
     - 0 (router)
     - 12,251 (15,568 with macros)
     - :doc:`route_second_pass`
   * - sign-off 2
     - 08:03
     - whole sign-off run on route 2
     - +11.7
     - 0
     - -3.2
     - 0
     - 0 (router), 0 (deck)
     - 12,133
     - :doc:`signoff_run2`
   * - ECO 1
     - 08:03
     - ECO on route 2, stopped in its detailed route
     - not measured
     - not measured
     - not measured
     - 0
     - 1,047,470 at 30% of iteration 0
     - not measured
     - :doc:`signoff_run2`
   * - ECO 2
     - 08:03
     - hold ECO without new wires on route 2, five cells to RVT
     - +11.7
     - 0
     - +0.2
     - 0
     - 0 (router), 0 (deck)
     - 12,133
     - :doc:`signoff_run3`
   * - sign-off 3 and 4
     - 08:03
     - whole sign-off runs on ECO 2, before and after the pending list was narrowed
     - +11.7
     - 0
     - +0.2
     - 0
     - 0 (router), 0 (deck)
     - 12,133
     - :doc:`signoff_run3`
