Release 1.2: ring bridge tag, power-up order and shift-mode timing
==================================================================

Release 1.2 is commit 3c006d8: the RTL and constraints of commit 7803d4e with the flow of release 1.1, the views of commit cc5675e and the sign-off configuration of commit 3c006d8. Every run here was on this machine: an AMD EPYC processor (family 25, model 17, stepping 1, under KVM), 15 cores and 47.2 GiB, with the pinned thread counts of the flow: 8 threads from synthesis to placement, 14 for the tree, routing and finishing stages, 4 for the views and for the flow's clock slew checks, and 12 cores for the sign-off runs of ``make signoff``. ``make signoff`` writes these lines into ``build/signoff/machine.txt`` (``scripts/machine.sh``).

What changed since release 1.1
------------------------------

- The ring bridge's held tag is loaded at the start of each access from a ring-side toggle, ``next_tag``, which the ring reset clears. The held tag, address, data and direction keep no reset, so a ring reset changes nothing that the core side may still be copying.
- The shift-mode constraints leave ``scan_en`` free instead of holding it at 1. OpenSTA passes no clock through an ``ICGx1`` whose SE pin is held at 1 and disables every SE check at a constant value, so the shift mode had timed the ports and the free-clock registers only, and the scan enable had been timed in neither mode.
- The interface specification and the integration notes (section Resets) require that ``ring_rst_n`` is low for at least four ``ring_clk`` cycles before ``rst_n`` is released at power-up, and that no frame targets the block before ``rst_n`` has been asserted.
- The four-state reset simulation of the own checks runs six power-up orders, each followed by ring writes and reads.
- The sign-off configuration lists the reset crossings for the shift mode as well as for the functional mode.

Four-state reset simulation
---------------------------

The fault showed in a four-state simulation of the synthesized netlist with every flip-flop and SRAM word unknown at the start. ``held_tag`` had no reset and was only ever toggled, so it never left the unknown. At the first acknowledge the ring side compared it with the returned tag, and the unknown passed into ``ring_state``, the answer status and ``request_level``, and from there into the core side of the bridge. The check of release 1.1 released both resets together and sent no frame, so it could not show this.

``scripts/reset_xsim.py`` now holds each reset for its minimum length or longer in six orders: both together, the ring reset first with and without overlap (``ring_then_core``, ``ring_leads``, ``ring_encloses``), and the core reset first with the ring reset asserted before it ends (``core_leads``, ``core_encloses``). In ``core_leads`` the ring reset is asserted exactly four ``ring_clk`` cycles before ``rst_n`` rises, 10 ps after a ``ring_clk`` edge, which is the latest phase the bound allows. After both resets the ring master writes 0x00003210 to ``QPRI``, reads ``ID``, writes 0x00000123 to ``QPRI`` and reads it back, repeating on busy, and on status 0x03 only within the first three ``ring_clk`` edges after the core reset. The check fails on an unknown control output in any cycle after the reset of its clock, a valid or interrupt output that rises, an answer byte that changed where it must not, a status other than done, or read data other than 0x4D440104 and 0x00000123.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Orders
     - Verdict
     - Time
   * - synthesized, release 1.1 RTL (commit 206ea3d)
     - the six allowed orders
     - FAIL in every order: status of every access unknown (``0X``), ``ring_out_data`` unknown in 12 cycles, no access done
     - 29.6 s
   * - synthesized, commit 7803d4e
     - the six allowed orders
     - PASS, every access done within 5 frames (one busy or one 0x03 answer first), runs of 1,131 to 1,216 ns
     - 30.4 s
   * - synthesized, commit 7803d4e
     - ``core_then_ring``: the core reset released 5 ns before the ring reset is asserted
     - FAIL, ``irq_done``, ``irq_error`` and every ``arvalid`` and ``awvalid`` unknown from 55 to 61 ns on
     - 39.0 s
   * - synthesized, commit 7803d4e, ``rst_n`` cut (``tests/cases/checks_reset_cut.sh``)
     - the six allowed orders
     - FAIL, 55 outputs unknown
     - 65.9 s
   * - final netlist of build E (``make reset-xsim`` in its own checks)
     - the six allowed orders
     - PASS, the same frames and read data as on the synthesized netlist
     - in ``make signoff``

On the release 1.1 netlist the valid and interrupt outputs stayed known in these six runs, while the core side of the bridge (``request_level``, ``take``, ``request_seen_low``, ``cfg_valid``) went unknown from 236 to 241 ns. Sending the first frame about 200 ns later, or driving the read-side inputs unknown, changed nothing, so the path by which the unknown can reach the valid outputs after a write was not seen here.

The order in which the core reset ends before the ring reset begins cannot be mended in the bridge. While the ring side has not been reset, its request level is unknown, and the core's request synchronizer, ``request_seen_low``, ``take`` and ``core_state`` take that unknown and keep it. A core side that ignored the request until it had seen a ring reset would never answer after the order in which the ring reset ends before the core reset begins, and a reset of the core side from the ring reset would change registers that the core side is still reading. The documents therefore state the order instead. Exploratory runs of ``core_leads`` with the ring reset asserted 2 and 10 ns before ``rst_n`` rises failed like ``core_then_ring``, and runs at 15 and 25 ns passed: the ring reset takes up to four ``ring_clk`` cycles to reach the bridge's request (one to be sampled and three stages), and the core side first samples the request at the fourth ``clk`` edge after ``rst_n`` rises. A frame that targets the block between the end of the ring reset and the start of the core reset (``ring_then_core``) left the ring side unknown after the core reset too, which is why the documents also forbid it. ``make checks-tests`` runs ``core_then_ring`` and expects the verdict FAIL.

Shift-mode timing
-----------------

The shift constraints of release 1.1 held ``scan_en`` at 1. OpenSTA then disables the clock arc of every ``ICGx1`` (``CLK`` to ``GCLK``, constant ``SE=1``) and every SE timing check, so the registers behind clock gates had no clock in that mode. ``scripts/mode_endpoints.tcl`` counts the setup and hold endpoints of a mode that have a finite slack at SS, by pin kind. On the tree-stage database of build D (before routing, propagated clocks, no parasitics):

.. list-table::
   :header-rows: 1

   * - Endpoints with a setup check
     - ``func``
     - ``shift``, release 1.1 constraints
     - ``shift``, release 1.2 constraints
   * - flip-flop D
     - 14,538
     - 785
     - 14,538
   * - flip-flop SI
     - 14,538
     - 634
     - 14,538
   * - flip-flop SE
     - 0
     - 0
     - 16,536
   * - clock gate ENA
     - 1,998
     - 1,008
     - 1,998
   * - output ports
     - 950
     - 22
     - 950
   * - other pins (SRAM macro inputs)
     - 916
     - 292
     - 916

On build D's final layout with its parasitics (``LAYOUT_SPEF``), with the RVT views of the finishing stage's 73 hold twins read as well, every count is the same. A first count without the RVT views left 121 D and 125 SI pins of the functional mode untimed, the paths through those twins, which is why the script reads them.

The hold endpoints are the same but for 85 flip-flop D pins that have no hold check in either mode, by the exceptions: the bridge's copies of the held access and of the answer (``cfg_addr``, ``cfg_wdata``, ``cfg_write``, ``ack_tag``, ``answer_data``, ``answer_tag``) and the first stages of the two reset synchronizers. The SE count is the 14,538 flip-flops of the scan chains and the 1,998 clock gates, all on ``scan_en``. The 53 spare flip-flops are endpoints in neither mode. The pins counted as other are the SRAM macros' inputs and, untimed, the outputs of spare and tie cells and the macros' clock pins; in the shift mode five more of them are untimed, the outputs of five unloaded buffers of the ``scan_en`` tree (``load_slew1673``, ``load_slew1677``, ``wire1675``, ``wire1676``, ``wire1680``).

Build D, the layout of the views
--------------------------------

``make signoff CI_CORES=12`` of commit 7803d4e in a fresh clone with an empty build folder, started at 11:19. Its recorded sign-off run was stopped as it began, because ``rebuilt`` compared the new layout's models with those of release 1.1 (1 of 4 items: 6,325 entries of the SS model differ, the ``clk`` pin capacitance 14.68 against 15.16 fF); the LEF was equal. The flow took 58 minutes from synthesis to the views. The tree stage read +3.54 ps of setup and +0.46 ps of hold on its estimate, and 36.6 ps at the worst clock pin at TT (44 ps allowed). The route stage's global route had no overflow (607,385 um, then 610,154 um after repair), setup -54.31 ps and hold -2.96 ps on its parasitics, and +2.15 and +4.60 ps after its repair (560 hold buffers). Detailed routing took 6 iterations (30,247, 4,490, 3,463, 120, 9 and 0 markers), and the routed layout read -13.42 ps of setup at SS and -1.73 ps of hold at FF on the flow's extraction, and 43.7 ps at the worst clock pin at TT (54 ps allowed). The finishing stage took 9 cells to a faster twin for setup and 73 to a slower twin for hold, none for slew, and read +13.39 ps of setup and +4.01 ps of hold after. The views of this layout were copied to ``views/`` as ``make views-release`` does (commit cc5675e).

.. list-table::
   :header-rows: 1

   * - Stage
     - Build D
     - Build E
     - Build F
     - Peak memory (F)
   * - synthesis
     - 57 s
     - 88 s
     - 85 s
     - 0.41 GB
   * - floorplan, scan swap, power grid
     - 8, 7 and 37 s
     - 9, 8 and 36 s
     - 12, 11 and 47 s
     - 1.2 GB
   * - global placement
     - 233 s
     - 212 s
     - 281 s
     - 1.5 GB
   * - stitching and placement
     - 13 and 81 s
     - 13 and 85 s
     - 18 and 115 s
     - 1.4 GB
   * - tree stage
     - 225 s
     - 307 s
     - 295 s
     - 2.1 GB
   * - routing
     - 2,289 s
     - 2,320 s
     - 2,612 s
     - 28.4 GB
   * - finishing and Vt swaps
     - 212 and 11 s
     - 175 and 11 s
     - 204 and 17 s
     - 3.2 GB
   * - views, four sessions
     - 244 s
     - 229 s
     - 265 s
     - 1.7 GB

Build D ran beside the function checks and four-state simulations of the RTL, build E beside drc runs on build D's layout (section DRC windows), and build F beside drc runs and a run of ``make test``; its routing took 292 s longer than build E's.

Build E, the clean build of the release commit
----------------------------------------------

``make signoff CI_CORES=12`` of commit cc5675e in a fresh clone (``/work/clean11``) with an empty build folder, started at 12:19. Its ``build/signoff/machine.txt``::

    machine: processor AMD EPYC (family 25, model 17, stepping 1, under KVM)
    machine: cores 15, memory 47.2 GiB
    machine: threads synthesis to placement 8, tree, routing and finishing 14, views 4, sign-off cores 12
    machine: tools OpenROAD 26Q2, Yosys 0.69+post, signoff 1.6d

The flow ran from synthesis to the views in 60 minutes. Every stage output equals build D's byte for byte but the route stage's global-route database, ``grt.odb``, which holds the same layout with its pin-access records in another order (the open item of release 1.1); the route stage's own database and the finishing stage's were equal this time. Build F (below) gave the same outputs again, its ``grt.odb`` equal to build E's. MD5 sums, first 12 digits:

.. list-table::
   :header-rows: 1

   * - Output
     - Builds D, E and F
   * - ``synth.v``
     - b81140cd2b66
   * - ``floorplan.odb``
     - bd3b67053089
   * - ``scan.odb``
     - da3540bd822e
   * - ``pdn.odb``
     - af7452b7aa5b
   * - ``global_place.odb``
     - f0cd17631727
   * - ``stitch.odb``
     - 51b237b38f38
   * - ``place.odb``
     - abd89bae68ec
   * - ``cts.odb``
     - b75e5b40e6ec
   * - ``grt.odb``
     - 050143e7071a (D), 67c32ccee958 (E), 67c32ccee958 (F)
   * - ``route.guide``
     - c83e784cfb10
   * - ``route.def``
     - f731befcb098
   * - ``route.spef``
     - 4e5cfb436e5a
   * - ``route.odb``
     - 71e41714a6f8
   * - ``final.def``
     - 27193406cf3b
   * - ``final.v``
     - d1259d409ef5
   * - ``final.gds``
     - 98b77d0781d6
   * - ``final.spef``
     - c233cfb45a37
   * - ``final.odb``
     - 5ba75896b9e3
   * - ``views/murex_dma.lef``
     - 337809627c71
   * - ``views/murex_dma_ss.lib``
     - f7c147b5ec47
   * - ``views/murex_dma_tt.lib``
     - 1062864b6592
   * - ``views/murex_dma_ff.lib``
     - ba57e6af67cd
   * - ``views/murex_dma.v``
     - 87590636417c
   * - ``views/murex_dma_ss.spef``
     - 2a2ae148c962
   * - ``views/murex_dma_tt.spef``
     - 2a2ae148c962
   * - ``views/murex_dma_ff.spef``
     - 2a2ae148c962
   * - ``reports/final.png``
     - 10fbbfb7b578

Sign-off runs 21 and 22, build E
--------------------------------

Sign-off run 21, the recorded run of build E's ``make signoff``, took 17 minutes on 12 cores and gave ``SIGNOFF FAIL murex_dma (not signed off): 28 passed; failed: crossings``. Every timing check passed (``slack`` 36 of 36, in both modes at every corner), and ``rebuilt`` found the released views equal to build E's (4 of 4). ``crossings`` failed in the shift mode alone::

    FAIL  crossings    7 of 8 items passed, 109 s
            fail unlisted/shift: 2 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
            ring_reset_sync.first_reg (ring_clk), rst_n (asynchronous) to core_reset_sync.first_reg (clk).

With ``scan_en`` held at 1 the reset ports reached only the synchronizers' D pins, which that case value deselects, so the shift mode saw no reset crossing. With ``scan_en`` free they reach them as in the functional mode, and the configuration's reset entry named the functional mode only. Commit 3c006d8 adds an entry for the shift mode, which sign-off's help asks of test modes. ``signoff run signoff/murex_dma.toml --only crossings`` with it on build E's layout: ``PASS crossings 9 of 9 items passed``. The release run of build E (sign-off run 22) was stopped after its first checks, since it would have failed the same way; ``make signoff`` then ran the own checks, which all passed (below), and exited 2 on the failed runs' status.

Run 21 recorded the figures of the new layout in ``runs/signoff.csv`` of build E's checkout. Against release 1.1's record (run 19):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, run 19
     - Release 1.2, run 21
   * - setup slack
     - 42.3 ps
     - 13.4 ps
   * - hold slack
     - 3.9 ps
     - 4.0 ps
   * - timed endpoints
     - 65,910
     - 82,416
   * - exceptions
     - 14
     - 13
   * - synthesized cells
     - 59,549
     - 59,833
   * - cell area
     - 11,347.6 um2
     - 11,372.6 um2
   * - wire length
     - 464,193 um
     - 469,398 um
   * - power (estimate)
     - 59.55 mW
     - 59.61 mW

The rise of 16,506 timed endpoints is close to the 16,536 SE pins that the shift mode now times (``scripts/mode_endpoints.tcl``, below), and the count of exceptions fell by one, the shift mode's case value on ``scan_en`` that was removed. How sign-off counts either figure was not read.

The shift mode's worst setup paths at SS are the bridge crossings, whose bound of 1,250 ps is the same in both modes (+1,055.4 ps, ``bridge.read_data_held[7]_reg`` to ``bridge.answer_data[7]_reg``). The scan enable's worst is +5,060.3 ps at SS, into the SE pin of the clock gate ``g_tc[1].controller.gate.latch_gate_region155``: ``scan_en`` runs through a hold cell, a ``BUFx8`` and then 24 ``BUFx24`` in series, 2.25 ns from the port to that pin. The shift mode's hold slacks are the functional ones (+17.1, +8.7 and +4.0 ps at SS, TT and FF, on the same register paths).

Own checks
----------

``make own-checks`` ran in build E's ``make signoff`` on its final database, and ``make checks-tests`` after it in the same build folder (4 min 14 s):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift flush
     - pass, 16 chains and 14,538 flip-flops (chains of 961 and 962 flip-flops in the ``clk`` domain, 119 in the ``ring_clk`` domain)
   * - Four-state reset
     - pass on the synthesized and the final netlist in the six allowed power-up orders, four ring accesses done after each
   * - Vt mix
     - pass, 164 SLVT cells (0.24%) and 73 RVT cells (0.11%) of 69,317, the 742 spare cells counted apart
   * - Withdrawn shapes
     - pass, no ``fakeram7_64x256`` in the synthesized or the final netlist
   * - Floorplan and scan targets
     - pass, 55.0% at synthesis, 67.2% placed of which 0.41% spare cells, 12 macros, 1,766 pins, 14,538 flip-flops in 16 chains, 53 spare flip-flops outside them
   * - Spare cells
     - pass, 53 groups, 742 cells with their ties; every register within 21.1 to 48.7 um of a group of its unit
   * - Bad inputs (``make checks-tests``)
     - each check fails on its own: ``reset_xsim: FAIL 55 outputs unknown after reset`` on the cut reset, ``reset_xsim: FAIL 31 outputs unknown after reset, 4 ring accesses not done in orders core_then_ring``, ``scan_flush: FAIL 1 of 16 chains do not shift``, ``vt_mix: FAIL SLVT 60.00%``, ``spare_cells: FAIL no spare cells``, ``clock_slew: FAIL, 16609 pins measured, 0 without a slew, 9870 over 20 ps``; ``hold_missed`` tells a miss, a pass and no report apart

Build F, the clean build of the release commit
----------------------------------------------

``make signoff CI_CORES=12`` of commit 3c006d8 in a fresh clone (``/work/clean12``) with an empty build folder, started at 13:39, with the same ``machine.txt`` as build E. The flow took 70 minutes from synthesis to the views, beside drc runs and ``make test``, and built every stage's output equal to build E's, ``grt.odb`` included (section Build D above).

Sign-off run 23, its recorded run, gave ``SIGNOFF PASS murex_dma: 29 passed; not applicable: frozen, antenna, levels, faults, record`` in 21.7 minutes on 12 cores, with ``crossings`` 9 of 9. Its figures equal those of run 21 but the bench's simulation time, every setup and hold report of both modes at the three corners equals run 21's byte for byte, and the record it wrote, ``runs/signoff.csv``, equals run 21's. It met hold at every corner (``hold_missed: 0 of 6 hold items missed``), so ``make signoff`` ran no hold ECO. Sign-off run 24, its release run, gave ``SIGNOFF PASS murex_dma: 30 passed; not applicable: frozen, antenna, levels, faults`` in 18.2 minutes, with ``record`` 19 of 19 items equal to run 23's record. The own checks then passed on build F's final database with the same output as build E's (section Own checks), and ``make signoff`` exited 0 after 1 h 52 min.

The peak memory of the whole ``make signoff`` was 28.3 GB (all processes of the build, sampled every 10 s), in routing.

DRC windows
-----------

Sign-off's drc check runs the kit's deck on 51 of the die's 252 windows of about 10 um, drawn anew for each seed. Beside builds E and F, ``signoff run signoff/murex_dma.toml --only drc --seed N -D layout=/work/clean10/build/flow -j 2`` ran on build D's layout, whose GDS equals build F's (``98b77d0781d6``), under ``nice``, each with an ``--out`` of its own, for seeds 1 to 9 in turn. Every run was clean:

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - New windows
     - Union
     - Deck
   * - sign-off run 23 (the recorded run of build F)
     - the default
     - 51
     - 51
     - clean, 934 s
   * - drc run
     - 1
     - 40
     - 91
     - clean, 1,066 s
   * - drc run
     - 2
     - 32
     - 123
     - clean, 1,382 s
   * - drc run
     - 3
     - 26
     - 149
     - clean, 745 s
   * - drc run
     - 4
     - 18
     - 167
     - clean, 934 s
   * - drc run
     - 5
     - 10
     - 177
     - clean, 1,079 s
   * - drc run
     - 6
     - 18
     - 195
     - clean, 1,888 s
   * - drc run
     - 7
     - 7
     - 202
     - clean, 1,170 s
   * - drc run
     - 8
     - 5
     - 207
     - clean, 1,083 s
   * - drc run
     - 9
     - 4
     - 211
     - clean, 1,106 s

The union of the clean draws is 211 of the 252 windows, 83.7% of the die. Sign-off run 21 drew the same windows as run 23. The windows were read from each run's clip files by taking the centre of the clip's layers that are under 20 um each way (a script outside the repository); the check itself was not repeated or changed. Of the 41 windows that no run drew, 12 lie over the parameter RAM banks and between them (x 68 to 107 um, y 37 to 84 um), 11 over the FIFO macros of controllers 2 and 3 (x 146 to 165 um), 5 over those of controllers 0 and 1 (x 39 to 49 and 116 to 126 um, y 103 to 131 um), and 13 elsewhere on the die. Each run's markers of the 17 rules that stock blocks break too (25,457 to 28,875 a run) are not judged by the check.

Not run
-------

- DRC on the 41 windows that no clean run drew.
- A route stage with the pin-access records' order pinned; ``grt.odb`` still differs between builds.
- A walk of the scan chains on the global route's clock arrivals, which the hold cell count points to, and a buffer tree for ``scan_en`` in place of its chain.
- The routing ECO (``make eco``) on the 1.2 layout, a metal-only fix with the spare cells, and any sign-off run of such a layout.
- A shift-mode Liberty model, and the flat shift comparison at FF.
- A four-state simulation of frames that reach the block between the end of the ring reset and the start of the core reset at power-up, beyond the exploratory runs above; the documents forbid that case.
