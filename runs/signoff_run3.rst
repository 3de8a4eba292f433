Hold ECO and third whole sign-off run
=====================================

The hold ECO without new wires (``make eco-vt``: ``flow/eco_vt.py`` chooses, ``flow/eco_vt.tcl`` swaps) ran on the layout of :doc:`route_second_pass`. From the hold reports of :doc:`signoff_run2` it took every path under 4 ps, 12 in all, and for each the driving cell nearest the endpoint with a fanout of one and an RVT twin in the kit. Five cells went to RVT, which keeps the LVT cell's footprint, pins and metal, so no cell moved and no wire changed::

    _097333_ NOR2x1_ASAP7_75t_L to RVT, for completion.rd_error_held[2]_reg            -3.2 ps before
    _067774_ OA21x2_ASAP7_75t_L to RVT, for ram.g_bank[2].sram.macro (wd_in[11])      -1.8 ps before
    _067706_ OA21x2_ASAP7_75t_L to RVT, for ram.g_bank[2].sram.macro (wd_in[45])      -0.9 ps before
    _097351_ NOR2x1_ASAP7_75t_L to RVT, for completion.source_code[20]_reg             +2.0 ps before
    _067770_ OA21x2_ASAP7_75t_L to RVT, for ram.g_bank[2].sram.macro                  +2.0 ps before

The stage wrote the database, netlist and GDS (137 cells, the two RVT layouts merged from the kit) in ``build/flow/eco_vt``, in about a minute. The hand-off views are built from it, and the own checks pass on its netlist: scan flush of all 16 chains, four-state reset, SLVT 0.49%, the RTL in lockstep with the netlist under all 12 bench runs (17,059,814 samples), and the floorplan targets at 70.6% placed.

The third whole ``signoff run`` (8 cores, ``--record``) on this layout took 18 minutes and passed 26 checks. Hold was met at every corner in both modes, and the only check that failed did so on the hold row of the pending list, which had nothing left to hold::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more
    FAIL  slack        36 of 37 items passed
            fail pending/hold/*: nothing fails under the pending row murex_dma:slack:hold/*: remove the row
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    SIGNOFF FAIL murex_dma (not signed off): 26 passed; failed: slack; open: electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2, routed
     - Run 3, after the hold ECO
   * - Hold slack, functional, SS / TT / FF
     - +5.4 / +2.7 / -3.2 ps
     - +13.1 / +8.7 / +0.2 ps
   * - Hold slack, shift, FF
     - -3.2 ps
     - +0.2 ps
   * - Setup slack, functional, SS / TT / FF
     - +11.7 / +159.8 / +248.8 ps
     - +11.7 / +159.8 / +248.8 ps
   * - Setup slack, shift, SS
     - +1,064 ps
     - +1,064 ps
   * - Clock-pin slew at TT, port register skew, ``clk`` skew at SS
     - 56.8 ps, 50.3 ps, 114.6 ps
     - 56.8 ps, 50.3 ps, 114.6 ps
   * - Placed cells, cell area, utilization
     - 79,103, 12,133 um2, 70.6%
     - 79,103, 12,133 um2, 70.6%
   * - Wire, vias, router markers, deck
     - 499,237 um, 892,362, 0, clean
     - 499,237 um, 892,362, 0, clean
   * - Power at TT on the workload run, IR drop
     - 57.7 mW (48.3 in the macros, an estimate), 1.66%
     - 57.7 mW (48.3 in the macros, an estimate), 1.66%

The hold slack at FF is thin (+0.25 ps), on typical-only SRAM views with a 10% derate for the bank pins, so it is an estimate there. With the hold row taken off the pending list, one item is left open: the buffers on the 16 scan outputs, which need new cells and wires and so the routing ECO, whose detailed route does not yet converge (:doc:`signoff_run2`). A fourth whole run with that list (18 minutes, ``--record``, figures in ``runs/signoff.csv``) ended::

    OPEN  electrical   12 of 13 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF OPEN murex_dma (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of run 3 above.
