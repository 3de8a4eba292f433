Second whole sign-off run
=========================

The second whole ``signoff run`` (version 1.6d, 8 cores, ``--record``) ran on the layout of :doc:`route_second_pass` as the finishing stage left it, before the ECO stage, built from the scripts of commit b15130c. It took 22 minutes. The verdict was SIGNOFF FAIL with 22 checks passed. Every check that failed did so on the pending list of the first run: the rows of the routing short, the LVS short, the clock-pin slew, the port register skew, the scan-enable slew and the ``rtl`` comparison had nothing left to hold, since all of those now pass, and the two items still missing were new::

    FAIL  electrical   12 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row murex_dma:electrical:slew/*: remove the row
            fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more
    OPEN  slack        34 of 36 items passed
            fail hold/func/FF: -0.00322 ns (at least 0), g_tc[2].controller.reader.error_reg/QN to completion.rd_error_held[2]_reg/D; 3 of 30422 endpoints miss, by 0.005901 ns in all
    FAIL  lvs          7 of 8 items passed
            fail pending/shorts: nothing fails under the pending row murex_dma:lvs:shorts: remove the row
    FAIL  clocks       16 of 18 items passed
            fail pending/port_skew/*: nothing fails under the pending row murex_dma:clocks:port_skew/*: remove the row
            fail pending/slew/*: nothing fails under the pending row murex_dma:clocks:slew/*: remove the row
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    FAIL  routing      6 of 8 items passed
            fail pending/rules/*: nothing fails under the pending row murex_dma:routing:rules/*: remove the row
            fail pending/shorts: nothing fails under the pending row murex_dma:routing:shorts: remove the row
    FAIL  rtl          6 of 7 items passed
            fail pending/*: nothing fails under the pending row murex_dma:rtl:*: remove the row
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL murex_dma (not signed off): 22 passed; failed: rtl, routing, lvs, clocks, electrical; open: slack

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Setup slack, functional, SS / TT / FF
     - +17.5 / +166.8 / +255.9 ps
     - +11.7 / +159.8 / +248.8 ps
   * - Hold slack, functional, SS / TT / FF
     - -142.0 / -110.6 / -90.6 ps
     - +5.4 / +2.7 / -3.2 ps (3 endpoints at FF)
   * - Clock latency and skew, ``clk`` at SS
     - 428.6 and 134.4 ps
     - 431.9 and 114.6 ps
   * - Port register skew
     - 83.0 ps against 62.5
     - 50.3 ps
   * - Worst clock-pin slew (TT)
     - 60.34 ps against 60
     - 56.8 ps
   * - Placed cells, cell area, utilization
     - 79,681, 11,952 um2, 69.8%
     - 79,103, 12,133 um2, 70.6%
   * - Wire length, vias, router markers, deck
     - 472,673 um, 879,652, 4, clean
     - 499,237 um, 892,362, 0, clean
   * - Power at TT on the workload run
     - 57.6 mW (48.3 in the macros)
     - 57.7 mW (48.3 in the macros), an estimate on typical-only macro views
   * - Static IR drop
     - 1.66%
     - 1.66% (11.6 mV)
   * - Coverage, lines and branches
     - 99.0% and 98.8%
     - 99.0% and 98.8%
   * - Mutants, all and control
     - 93.3% and 95.0%
     - 93.3% and 95.0%

Causes and what followed:

- Hold: the three endpoints had met after repair at global routing and lost up to 3.2 ps in detailed routing.
- Port buffers: every input port has its buffer since placement, but each scan output is driven by the last flip-flop of its chain, whose output also feeds logic.
- ``rtl``: on this layout the comparison passed, from the same frozen RTL as the first layout; the cause of the first layout's failure was not found.

With the pending list narrowed to the two items still missing, a rerun of the six checks that had failed (``--only slack,electrical,routing,lvs,clocks,rtl``, same layout) gave ``SIGNOFF PARTIAL`` with routing, LVS, clocks and ``rtl`` passing and slack and electrical open on exactly those two rows.

The ECO stage (``flow/eco.tcl``, ``make eco``) was then run on this layout for both items, in a folder of its own. Its repair on the kit's extraction found 254 endpoints under the 10 ps hold margin and placed 249 hold cells, and gave the 16 scan outputs and one more output that shares its net with logic a buffer each, so 535 nets lost their wires. Its incremental detailed route then reported 1,047,470 markers at 30% of its first iteration, with 31 GB in use, and was stopped; a second attempt without the output buffers (501 nets) reached 1,048,431 markers at the same point and was stopped too. The router evidently took the wires that stayed as new conflicts; the cause was not found. A metal-only repair that takes cells of the hold paths to the kit's RVT flavour, whose footprint, pins and metal are those of the LVT cells, was tried next. Choosing the cells in an OpenSTA session on the routed database stopped on an internal assertion or a segmentation fault in four of five sessions; choosing them from this run's hold reports and swapping them in a session without timing views worked, and :doc:`signoff_run3` is the run on its result.
