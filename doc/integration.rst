Murex-DMA integration
=====================

Murex-DMA is delivered as one hard block, ``murex_dma``, with ``NUM_TC`` = 4. The SoC places it twice, one instance beside each DSP cluster. Both instances are the same layout and the same views. Each has its own clocks, resets, event and interrupt lines, four AXI4 master ports to its cluster's fabric, and one position on the SoC's register ring. Ports and behaviour are specified in the Murex-DMA interface specification, and the structure in the Murex-DMA plan.

Figures below name the run that gave them. The released layout is that of release 1.2 (commit 3c006d8): the routed layout of build D, the first build of its RTL and constraints, from which the views were released (commit cc5675e), and of builds E and F, the clean ``make signoff`` of commits cc5675e and 3c006d8, which built the same layout, GDS, SPEF, netlists and views again byte for byte (``runs/release_1_2.rst``). Sign-off run 23 is the whole ``signoff run`` with ``--record`` that build F's ``make signoff`` ran on it, and run 24 its release run. Sign-off run 21 of build E, on the same layout, gave the same figures and reports, and failed only ``crossings``, which the configuration of 3c006d8 mends. The view comparison is ``scripts/compare_views.tcl`` on the views that ``make views`` built from that layout. The scan chain lengths and the spare cells are from ``scripts/scan_flush.py`` and ``scripts/spare_cells.tcl`` on build D's final netlist and database, and the own checks of builds E and F gave the same output. The pin and supply figures are read from that layout's LEF, which is release 1.1's unchanged.

Instances
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Each instance
   * - Core clock
     - the cluster's fabric clock at 800 MHz, on ``clk``
   * - Ring clock
     - the SoC ring clock at 200 MHz, on ``ring_clk``, shared by both instances
   * - Masters
     - ``m0`` to ``m3``, each to its own slave port of the cluster fabric
   * - Events
     - ``evt[63:0]`` from the cluster's peripheral hub, in the ``clk`` domain
   * - Interrupts
     - ``irq_done[3:0]`` and ``irq_error`` to the cluster's interrupt controller, level, active high
   * - Ring position
     - one node, addressed by its hop count from the ring master

Software tells the two instances apart by their hop counts only, since both return the same ``ID``.

Clocks
------

``clk`` and ``ring_clk`` are asynchronous to each other, and the block synchronizes every crossing itself. ``evt`` is sampled by ``clk`` without a synchronizer, so the peripheral hub must drive it from the ``clk`` domain of the same cluster. An event must be low for at least one ``clk`` edge and high for at least one edge to be seen. In scan shift both clocks run at 100 MHz with ``scan_en`` high, and every clock gate inside the block is open. ``scan_en`` must be low in functional mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional and shift
     - Uncertainty, setup and hold
     - Mean arrival at the registers, SS, TT, FF
     - Model's clock tree path, rising, SS
   * - ``clk``
     - 1.25 ns, 10 ns
     - 40 ps, 8 ps
     - 282.7, 210.8, 170.3 ps
     - 209 to 300 ps
   * - ``ring_clk``
     - 5 ns, 10 ns
     - 150 ps, 8 ps
     - 122.0, 89.0, 69.9 ps
     - 97 to 114 ps

The port budgets count from the mean clock arrival at the block's registers, so the SoC tree must be balanced to the block's insertion delay. The Liberty models give it for each clock as ``min_clock_tree_path`` and ``max_clock_tree_path``. The mean arrivals are from sign-off run 23, where the port registers of ``clk`` lay within 32.7 ps of the mean at SS (limit 62.5 ps), and the clock tree paths are from the released SS model.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks needed
     - Asserted with
   * - ``rst_n``
     - 32 ``clk`` cycles
     - ``clk`` and ``ring_clk`` running
     - the cluster fabric's reset of the four slave ports that the masters drive
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - ``clk`` and ``ring_clk`` running
     - the reset of the ring, or alone

Both resets may be asserted asynchronously. Each enters a two-flop synchronizer of its own domain and then registered distribution stages. A change of ``rst_n`` first sampled at ``clk`` edge k reaches the logic at edge k+4, and a change of ``ring_rst_n`` first sampled at ``ring_clk`` edge k at edge k+3 (Murex-DMA interface specification, section Resets). At power-up both resets are held low for their minimum lengths after both clocks are stable, and ``ring_rst_n`` must be low for at least four ``ring_clk`` cycles before ``rst_n`` is released, so the two resets overlap by that much or the ring reset comes first. The core side of the ring bridge reads the ring side's request from the end of the core reset on, and that request is undefined until the ring reset has reached the ring logic. Likewise no frame may target the block at power-up before ``rst_n`` has been asserted, since until then the ring side reads an undefined core-ready flag.

``rst_n`` must be asserted in the same cycle as the fabric's reset of the block's slave ports or earlier, the fabric must hold its reset for at least as long as ``rst_n``, and the fabric's reset must end no later than ``rst_n``. The fabric samples nothing during its reset, so the block's valid outputs, which fall when the reset reaches the logic, are never taken.

Either reset may be asserted alone at any time. What the ports then show is given below.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - During the reset
     - After it
   * - ``rst_n``
     - every AXI valid and ready output, ``irq_done`` and ``irq_error`` are 0. The ring keeps passing frames, and an access to this node is answered with status 0x03. An access under way when the reset starts gets 0x03 and may or may not have taken place, and an accepted write takes place whole or not at all.
     - events are accepted and AXI handshakes start from the edge at which the reset ends. Registers hold their reset values. The parameter RAM and the FIFO contents are not cleared.
   * - ``ring_rst_n``
     - ``ring_out_frame`` is 0 and the core keeps moving data. An access that the core had taken completes there and its answer is discarded.
     - a frame is accepted from the first cycle after the reset. Its access is answered busy (0x02) until the node has seen the core ready for two cycles. A frame whose frame bit is high in the last cycle of the reset is dropped to its end.

Port budgets
------------

Every input goes to one register at the edge and every output comes from one, except ``arready``, ``awready`` and ``wready``, which drive the load enables of their channel's output registers. The budgets assume that each input is driven by a ``BUFx4`` cell and that each output drives 5 fF. The SoC share below is the external delay that the block's constraints allow, counted from the mean clock arrival at the block's registers. The slacks are the block's margin against those shares in sign-off run 23, setup at SS and hold at FF, as ``python3 scripts/port_slacks.py build/signoff/murex_dma`` prints them from the run's timing tables. An input's slack is taken where its path is the worst one into its register; on release 1.0's layout that held at SS setup for 554 of the 564 AXI inputs that are read, at FF hold for 553 of them, and for every other input, and it was not counted again on later layouts.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Edge
     - SoC share
     - Setup slack, SS
     - Hold slack, FF
   * - ``m<n>_axi_*`` inputs
     - north (masters 0 and 1), east (masters 2 and 3)
     - 500 ps
     - 323.8 ps
     - 4.6 ps
   * - ``m<n>_axi_*`` outputs
     - north, east
     - 560 ps
     - 308.4 ps
     - 38.4 ps
   * - ``evt``
     - south
     - 680 ps
     - 49.6 ps
     - 5.5 ps
   * - ``irq_done``, ``irq_error``
     - south
     - 625 ps
     - 356.6 ps
     - 65.9 ps
   * - ``ring_in_*``
     - west
     - 2.25 ns
     - 2,172.8 ps
     - 12.4 ps
   * - ``ring_out_*``
     - west
     - 2.25 ns
     - 2,397.4 ps
     - 59.5 ps
   * - ``scan_in``, ``scan_out``
     - west
     - 500 ps, 560 ps
     - 466.4 ps, 490.9 ps
     - 6.6 ps, 39.6 ps
   * - ``rst_n``, ``ring_rst_n``
     - west
     - 500 ps and 2.25 ns, within a bound of one period of their clock, no hold check
     - 400.7 ps, 2,575.6 ps
     -

In shift mode every port has 2.5 ns each way against the 10 ns clocks. In sign-off run 23 the smallest setup slack of a port path there was 6,922.8 ps (``ring_in_frame`` at SS) apart from ``scan_en``, and at FF every port's hold slack equalled its functional one. ``scan_en`` is timed in that mode into the SE pins of the 14,538 scan flip-flops and the 1,998 clock gates. Its setup slack was 5,060.3 ps at SS, at a clock gate of controller 1, and 5,653.6 ps at FF, and its hold slack was 54.0 ps at SS and 22.4 ps at FF.

``evt`` is the tightest budget, and in sign-off run 23 the path from ``evt[59]`` is the worst functional setup path of the whole block at TT and FF. At SS the path from ``g_queue[3].queue.fill[4]_reg`` to ``arbiter.write_credits[13]_reg`` is worse (13.4 ps). The worst hold path of the whole block at FF is a scan step, from ``g_tc[3].controller.writer.realigner.first_out_reg`` to the scan input of ``g_tc[3].controller.writer.data_buffer.entry[0][0]_reg`` (+4.0 ps), and the worst that starts at an input comes from ``m2_axi_bvalid`` (+4.6 ps). The inputs have a minimum external delay of 0 and only a few ps of hold margin at FF, so the SoC must hold each input until the mean clock arrival at the block's registers.

The constant outputs (``arlen[7:2]``, ``arsize``, ``arburst``, ``awid``, ``awlen[7:2]``, ``awsize``, ``awburst``) never change outside reset, and the fabric may tie its side instead. Cache, protection and QoS attributes are not driven and are set by the fabric.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in pin order
     - Pins
     - Span
     - Layers
   * - north
     - ``m0_axi_*`` from the west end, then ``m1_axi_*``
     - 820
     - 3.6 to 82.0 um and 89.2 to 153.6 um from the west corner
     - M5 and M7 in turn, 410 each
   * - east
     - ``m3_axi_*`` from the south end, then ``m2_axi_*``
     - 820
     - 4.0 to 62.8 um and 68.2 to 115.2 um from the south corner
     - M6 (646) and M4 (174)
   * - south
     - ``evt[0]`` to ``evt[63]``, ``irq_done[0]`` to ``irq_done[3]``, ``irq_error``, from the west
     - 69
     - 27.1 to 147.6 um
     - M5 (35) and M7 (34)
   * - west
     - scan pairs 0 to 7, ``scan_en``, ``rst_n``, ``clk``, ``ring_rst_n``, ``ring_clk``, ring inputs, ring outputs, scan pair 15, scan pairs 8 to 14, from the south
     - 55
     - 5.1 to 125.9 um
     - M4 (26) and M6 (29), both clocks on M6

Each master's pins run by channel (AR, R, W, AW, B) along its span, with the bits of each bus in ascending order in the same direction. The exact order is the block's pin order file, ``pins/murex_dma.pins``, and each pin's layer and rectangle are in the LEF. The die is 174.64 by 130.98 um. The north-east corner carries no pins, that is the north edge east of 153.6 um and the east edge north of 115.2 um. The cluster fabric should be placed north and east of the block, with masters 0 and 1 to the north.

Power
-----

The block uses M1 to M7 for signals and M8 and M9 for power. The SoC routes no signal over the block. The supply pins are the block's M9 straps, 1.6 um wide and 128.27 um long (y from 1.341 to 129.609 um), at a pitch of 21.6 um:

.. list-table::
   :header-rows: 1

   * - Net
     - M9 pins, left edge x
     - M8 straps inside the block, lower edge y
   * - ``VSS``
     - 4.55 um plus 21.6 um times k, k = 0 to 7
     - 4.55 um plus 21.6 um times k, k = 0 to 5
   * - ``VDD``
     - 8.15 um plus 21.6 um times k, k = 0 to 7
     - 8.15 um plus 21.6 um times k, k = 0 to 5

The SoC grid must meet the block on these 16 M9 straps, either by M9 straps of its own at the same x positions and widths, which continue the block's mesh, or from the pad layer above. The LEF obstructs M8 and M9 over the whole die apart from the pin shapes, so no other M8 or M9 of the SoC may cross the block. The block's M8 straps are internal and not pins.

Each rail may drop 3% of the supply from the SoC's source to the worst cell, and the levels share it. In sign-off run 23 the block's own static drop, fed ideally at its M9 pins at the typical corner's 0.7 V, was 1.66% (11.6 mV) on ``VSS`` and 1.53% (10.7 mV) on ``VDD``, both at a FIFO macro of controller 1. That leaves 1.34% on ``VSS`` and 1.47% on ``VDD`` (9.4 mV and 10.3 mV at 0.7 V) for the SoC grid up to the block's pins. The block's drop assumes 2 mW in each of its 12 SRAM macros, so it is an estimate.

Register ring
-------------

The ring is a chain of nodes, each passing ``ring_out_data[7:0]`` and ``ring_out_frame`` to the next node's ``ring_in_data[7:0]`` and ``ring_in_frame``. The two instances are two nodes of the SoC ring in either order, and may be wired directly, one's outputs to the other's inputs. Each node adds one ``ring_clk`` cycle of latency. A frame is 20 bytes, and the master repeats an access that gets status busy.

A direct connection between the two instances is timed as below from the flat views at the sign-off conditions (``BUFx4`` drivers, 5% derates), relative to ``ring_clk`` at each block's pin, on the ring ports of the view comparison. It leaves ample setup margin and a hold margin that the skew of ``ring_clk`` between the two instances must not use up.

.. list-table::
   :header-rows: 1

   * - Check
     - Sending block
     - Receiving block
     - Left for the wire and the ``ring_clk`` skew
   * - setup, SS
     - clock to ``ring_out_*`` at most 285.1 ps
     - setup at ``ring_in_*`` at most 295.4 ps
     - 4,269 ps of the 5 ns period less 150 ps uncertainty
   * - hold, FF
     - clock to ``ring_out_*`` at least 132.7 ps
     - hold at ``ring_in_*`` at most 44.9 ps
     - 79 ps after 8 ps uncertainty, with the receiver's clock later than the sender's

Scan
----

There are 16 scan chains, with ``scan_in[i]`` and ``scan_out[i]`` as the ends of chain i. Chains 0 to 14 hold the ``clk`` domain and chain 15 the ``ring_clk`` domain, so no chain crosses clocks. In shift mode ``scan_en`` is high, every clock gate is open, both clocks run at 10 ns and every scan port has 2.5 ns each way. Every flip-flop drives its QN output into the chain, so a chain with an odd number of flip-flops delivers each bit inverted. The lengths below are from the scan shift flush of the own checks (``scripts/scan_flush.py``, as ``make scan-flush`` runs it) on the final netlist of build D, which passed on all 16 chains and 14,538 flip-flops.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13
     - ``clk``
     - 961 each
     - inverted
   * - 3, 7, 11, 14
     - ``clk``
     - 962 each
     - same polarity
   * - 15
     - ``ring_clk``
     - 119
     - inverted

Each scan output has a buffer of its own (``BUFx2``) between the port and the net of its chain's last flip-flop, which also feeds logic.

Spare cells
-----------

The layout carries 53 groups of spare cells for metal-only fixes, 689 cells and a ``TIELOx1`` in each group, named ``spare_UNIT_GROUP_KIND`` (the plan, section Spare cells). Each group holds two ``INVx2`` and one each of ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``AO22x1`` (with an inverter, a two-way select), ``BUFx2``, ``BUFx4`` and ``SDFHx1``, so the layout has 106 ``INVx2``, 53 of every other kind and 53 ties, all LVT. Every input is tied low by its group's tie and every output is free. The gates and ties are ``dont_touch``; the flip-flops hang on the free ``clk`` tree, outside the scan chains, with their data, scan input and scan enable tied low, so a flip-flop used in a fix already has its clock. A fix cuts the tie of the pins that it uses. The places below are the centres of each group's cells, in um from the die's lower left corner, and the distances are from each register of the unit to the nearest group of its own, Manhattan, from ``scripts/spare_cells.tcl`` (as ``make spare-cells`` runs it) on the final database of build D, which passed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups
     - Places (x, y)
     - Register to nearest group: median, 95%, farthest
   * - transfer controller 0 (``tc0``)
     - 10
     - 0: 33.4, 59.9, 1: 25.2, 92.1, 2: 33.4, 76.3, 3: 18.8, 70.8, 4: 5.7, 66.5, 5: 10.8, 118.5, 6: 45.2, 84.2, 7: 59.5, 122.2, 8: 28.9, 125.0, 9: 7.3, 96.3
     - 8.8, 15.8 and 23.7 um over 2,777 registers
   * - transfer controller 1 (``tc1``)
     - 10
     - 0: 62.7, 97.9, 1: 97.7, 105.2, 2: 77.7, 118.9, 3: 53.8, 77.9, 4: 49.3, 60.6, 5: 103.1, 122.6, 6: 82.2, 99.0, 7: 161.8, 124.1, 8: 124.1, 127.5, 9: 141.6, 121.7
     - 9.1, 15.4 and 21.1 um over 2,776 registers
   * - transfer controller 2 (``tc2``)
     - 10
     - 0: 140.6, 59.4, 1: 117.8, 83.9, 2: 121.5, 68.6, 3: 75.9, 29.2, 4: 123.3, 49.3, 5: 161.2, 57.9, 6: 99.2, 93.0, 7: 159.4, 107.3, 8: 164.5, 75.7, 9: 130.6, 91.3
     - 9.4, 18.4 and 29.3 um over 2,776 registers
   * - transfer controller 3 (``tc3``)
     - 10
     - 0: 103.9, 10.4, 1: 107.2, 32.2, 2: 119.4, 18.8, 3: 70.7, 4.1, 4: 81.9, 11.9, 5: 170.8, 41.0, 6: 91.2, 23.7, 7: 132.5, 35.7, 8: 163.9, 12.9, 9: 135.4, 7.7
     - 9.4, 17.2 and 30.9 um over 2,776 registers
   * - parameter processor and RAM (``processor``)
     - 3
     - 0: 85.2, 74.3, 1: 49.1, 47.6, 2: 85.4, 39.9
     - 12.1, 26.9 and 36.7 um over 777 registers
   * - channels and queues (``channels``)
     - 4
     - 0: 48.4, 11.2, 1: 22.6, 35.3, 2: 25.3, 50.0, 3: 8.8, 45.0
     - 9.6, 20.8 and 48.7 um over 1,177 registers
   * - completion (``completion``)
     - 2
     - 0: 66.5, 19.8, 1: 47.7, 34.9
     - 11.1, 20.3 and 34.7 um over 266 registers
   * - registers and ring (``registers``)
     - 4
     - 0: 44.2, 42.8, 1: 10.9, 17.7, 2: 38.9, 6.5, 3: 53.5, 25.6
     - 11.4, 20.5 and 40.1 um over 1,213 registers

Hand-off views
--------------

``make views`` builds the views of a layout into its ``views`` folder. The layout is ``LAYOUT_DIR``, by default the closing layout in ``build/flow``. A layout after the hold ECO is built with ``make views LAYOUT_DIR=build/flow/eco_vt``. Each corner's Liberty and parasitics are written in an OpenROAD session of their own, with only that corner loaded.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``murex_dma.gds``
     - the layout with the kit's cell layouts merged; the SRAM macros are empty, as the kit ships no layout for them
   * - Netlist
     - ``murex_dma.v``
     - the final Verilog netlist without filler cells
   * - LEF
     - ``murex_dma.lef``
     - the die, every signal pin on its layer and rectangle as placed, ``VDD`` and ``VSS`` on their M9 straps, and obstructions over the die on M1 to M9 and the threshold-voltage layers
   * - Liberty
     - ``murex_dma_ss.lib``, ``murex_dma_tt.lib``, ``murex_dma_ff.lib``
     - timing models of the ports (below)
   * - SPEF
     - ``murex_dma_ss.spef``, ``murex_dma_tt.spef``, ``murex_dma_ff.spef``
     - parasitics extracted with the kit's rules; the kit has one set of rules, so the three files are equal; the header's date line reads ``*DATE "not recorded"``, so that two builds give equal files
   * - SDC
     - ``murex_dma.func.sdc``, ``murex_dma.shift.sdc`` and the environment and exception files that they source from their own folder
     - the block's constraints; they also source the sign-off tool's ``sdc.tcl`` for the mean clock arrival, which is not copied
   * - Pin order
     - ``murex_dma.pins``
     - the pin script's input

The LEF and the three Liberty models are released in the repository's ``views`` folder. Each starts with a comment line that names ``make views``, which generates it, and ``make views-release``, which copies a fresh build there. The sign-off check ``rebuilt`` requires the released files to equal those of the layout that it signs off (the LEF exactly, the Liberty within 1% or 0.5 ps). The released files are those that ``make views`` built from the layout of build D (released with commit cc5675e), and builds E and F built them again equal: ``rebuilt`` compared them in sign-off runs 21, 23 and 24. A later layout is released with ``make views-release`` and ``signoff run`` given the same layout (``LAYOUT_DIR`` and ``-D layout``).

Liberty models
~~~~~~~~~~~~~~

Each model is written by OpenSTA's ``write_timing_model`` from the functional constraints without ``set_driving_cell``, on the extracted parasitics of its own corner. It has every port and the supply pins, ``clk`` and ``ring_clk`` as clocks with their clock tree paths, setup and hold arcs of the port registers on 655 inputs (no hold arc on the two resets, which have none in the constraints), and clock-to-output arcs on 950 outputs. It has no arcs for ``scan_en``, which the functional constraints hold at 0, for ``rlast`` and ``bid``, which are not read, and for the 136 constant outputs. No port path passes an SRAM macro, so the port arcs do not rest on the typical-only macro views.

No model is released for the shift mode. The shift constraints leave ``scan_en`` free, so it is timed into the SE pin of every scan flip-flop and clock gate against the 10 ns clocks, and that mode is timed flat in the sign-off runs only. In shift mode the SoC's share of the ``scan_en`` path is 2.5 ns after the mean ``clk`` arrival at the block's registers, against the 10 ns ``clk``, and ``scan_en`` must not change before that arrival (input delay 2.5 ns maximum and 0 minimum in the shift constraints). With ``scan_en`` held high, the flat shift-mode timing of the scan ports agrees with the functional model as closely as the functional ports do (below).

The comparison with flat timing of the same views at the same corner and mode showed two differences. The model's input arcs equal the flat figures to within 1.2 ps when neither side is derated, but ``write_timing_model`` sets the derates aside, so the models carry no on-chip variation, and a derate that the SoC applies to the instance does not reach setup and hold arcs. Each output has one table, of its latest path, and its pin carries the capacitance of the block's internal net, which the table counts again. The model's clock-to-output is therefore later than the flat one, so it is pessimistic for setup at the receiving register and optimistic for its hold.

.. list-table:: Model less flat timing at the inputs, sign-off conditions (``BUFx4`` drivers, 5% derates), ps
   :header-rows: 1

   * - Ports compared
     - Setup, SS
     - Setup, FF
     - Hold, SS
     - Hold, FF
   * - ``m0_axi_arready`` (AR)
     - -23.3
     - -16.3
     - -19.9
     - -8.8
   * - ``m0_axi_wready`` (W)
     - -28.3
     - -19.7
     - -17.2
     - -6.9
   * - ``m0_axi_rvalid``, ``rdata[0]``, ``rdata[127]`` (R)
     - -20.7 to -15.1
     - -15.1 to -11.9
     - -21.4 to -16.9
     - -9.7 to -7.0
   * - ``evt[0]``, ``evt[63]``
     - -29.1 to -28.4
     - -19.6 to -19.4
     - -21.2 to -17.7
     - -9.1 to -8.0
   * - ``ring_in_data[0]``, ``ring_in_frame``
     - -21.2 to -18.3
     - -11.9 to -11.4
     - -12.2 to -12.0
     - -6.1 to -5.8
   * - ``scan_in[0]``, ``scan_in[15]`` (shift)
     - -16.5 to -8.2
     - not run
     - -18.2 to -16.3
     - not run

.. list-table:: Model less flat clock-to-output, sign-off conditions, ps
   :header-rows: 1

   * - Ports compared
     - Latest, SS
     - Latest, FF
     - Earliest, SS
     - Earliest, FF
   * - ``m0_axi_arvalid``, ``araddr[39]`` (AR)
     - +11.2 to +23.8
     - +8.2 to +14.3
     - +29.2 to +36.2
     - +17.8 to +21.6
   * - ``m0_axi_wvalid``, ``wdata[0]``, ``wdata[127]`` (W)
     - +10.9 to +32.9
     - +8.0 to +18.4
     - +26.1 to +43.4
     - +16.0 to +24.4
   * - ``m0_axi_rready`` (R)
     - +12.3
     - +9.1
     - +34.7
     - +20.7
   * - ``irq_done[0]``, ``irq_error``
     - +10.4 to +33.2
     - +8.0 to +19.3
     - +22.2 to +44.9
     - +14.4 to +25.1
   * - ``ring_out_data[0]``, ``ring_out_frame``
     - +7.3 to +23.3
     - +3.7 to +11.8
     - +12.1 to +24.4
     - +7.4 to +13.3
   * - ``scan_out[0]``, ``scan_out[15]`` (shift)
     - +9.6 to +11.2
     - not run
     - +16.5 to +26.7
     - not run

Without drivers and derates the input arcs agree within 1.2 ps at SS, TT and FF, and the model's clock-to-output is 6 to 35 ps later than flat for the latest path and 10 to 51 ps for the earliest. The shift mode was compared at SS only. The SoC should therefore time the paths to and from the block's ports flat, with each instance's netlist and SPEF, or add the figures above as margin: 30 ps to the setup and hold requirements of the inputs and 45 ps to the hold of paths from the outputs at SS (20 ps and 26 ps at FF). The figures hold for the ports compared, and others may differ somewhat. They are of release 1.2's views (``scripts/compare_views.tcl`` on the views of build D at SS, TT and FF in the functional mode and at SS in the shift mode).

The comparison is run after ``make views`` with ``sta -no_init -exit scripts/compare_views.tcl`` and ``LAYOUT_DIR``, ``VIEW_CORNER``, ``VIEW_MODE``, ``KIT_DIR`` and ``FLOW_HOME`` set. At the SoC's sign-off the block is named under ``[[macro]]`` with the released LEF, the GDS and the three models by corner (``signoff help levels``).

Estimates
---------

These figures rest on the typical-only SRAM views, which carry a 10% derate, or on assumed figures, and are estimates: the block's static IR drop (2 mW assumed for each SRAM macro), its power (59.6 mW at TT on the workload run, 48.3 mW of it in the macros), and every internal timing figure of a path to or from an SRAM pin, among them the hold margin of those paths at FF (+4.2 ps, from ``g_tc[0].controller.reader.read_beat[0]_reg`` to the read address of ``g_tc[0].controller.fifo.g_half[0].macro``). The block's worst hold margin at FF (+4.0 ps, the scan step named in section Port budgets) does not touch a macro. The power and hold figures are from sign-off run 23. The port budgets, the port arcs of the Liberty models, the clock arrivals and the ring and scan figures do not depend on them.
