Murex-DMA integration
=====================

Murex-DMA is delivered as one hard block, ``murex_dma``, with ``NUM_TC`` = 4. The SoC places it twice, one instance beside each DSP cluster. Both instances are the same layout and the same views. Each has its own clocks, resets, event and interrupt lines, four AXI4 master ports to its cluster's fabric, and one position on the SoC's register ring. Ports and behaviour are specified in the Murex-DMA interface specification, and the structure in the Murex-DMA plan.

Figures below name the run that gave them. The released layout is that of release 1.1: the routed layout of build A, from which the views were released, and of build C, the clean ``make signoff`` of the release commit c7b07dc, which built the same layout, GDS, SPEF, netlists and views again byte for byte (``runs/release_1_1.rst``). Sign-off run 19 is the whole ``signoff run`` with ``--record`` that build C's ``make signoff`` ran on it, and run 20 its release run; sign-off runs 17 and 18 of build B, the clean build of commit bab0103 with the same layout, gave the same figures. The view comparison is ``scripts/compare_views.tcl`` on the views that ``make views`` built from that layout, the scan chain lengths are from the scan shift flush of the own checks on its final database, and the spare cells from ``make spare-cells`` on it. The pin and supply figures are read from that layout's LEF.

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
     - 283.6, 211.8, 171.3 ps
     - 225 to 304 ps
   * - ``ring_clk``
     - 5 ns, 10 ns
     - 150 ps, 8 ps
     - 118.9, 86.9, 68.4 ps
     - 99 to 114 ps

The port budgets count from the mean clock arrival at the block's registers, so the SoC tree must be balanced to the block's insertion delay. The Liberty models give it for each clock as ``min_clock_tree_path`` and ``max_clock_tree_path``. The mean arrivals are from sign-off run 17, where the port registers of ``clk`` lay within 26.0 ps of the mean at SS (limit 62.5 ps), and the clock tree paths are from the released SS model.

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

Every input goes to one register at the edge and every output comes from one, except ``arready``, ``awready`` and ``wready``, which drive the load enables of their channel's output registers. The budgets assume that each input is driven by a ``BUFx4`` cell and that each output drives 5 fF. The SoC share below is the external delay that the block's constraints allow, counted from the mean clock arrival at the block's registers. The slacks are the block's margin against those shares in sign-off run 17, setup at SS and hold at FF, as ``python3 scripts/port_slacks.py build/signoff/murex_dma`` prints them from the run's timing tables. An input's slack is taken where its path is the worst one into its register; on release 1.0's layout that held at SS setup for 554 of the 564 AXI inputs that are read, at FF hold for 553 of them, and for every other input, and it was not counted again on release 1.1's.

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
     - 302.8 ps
     - 3.9 ps
   * - ``m<n>_axi_*`` outputs
     - north, east
     - 560 ps
     - 292.1 ps
     - 37.3 ps
   * - ``evt``
     - south
     - 680 ps
     - 47.7 ps
     - 6.3 ps
   * - ``irq_done``, ``irq_error``
     - south
     - 625 ps
     - 384.9 ps
     - 67.4 ps
   * - ``ring_in_*``
     - west
     - 2.25 ns
     - 2,218.5 ps
     - 11.3 ps
   * - ``ring_out_*``
     - west
     - 2.25 ns
     - 2,394.1 ps
     - 61.7 ps
   * - ``scan_in``, ``scan_out``
     - west
     - 500 ps, 560 ps
     - 469.0 ps, 486.9 ps
     - 5.6 ps, 43.6 ps
   * - ``rst_n``, ``ring_rst_n``
     - west
     - 500 ps and 2.25 ns, within a bound of one period of their clock, no hold check
     - 401.9 ps, 2,580.0 ps
     -

In shift mode every port has 2.5 ns each way against the 10 ns clocks. The smallest setup slack of a port path there was 6,968.5 ps (``ring_in_frame`` at SS), and hold slacks equal the functional ones, since the minimum delays are the same.

``evt`` is the tightest budget, and the path from ``evt[59]`` is the worst functional setup path of the whole block at TT and FF. At SS the clock gating check of a gate copy, ``_96581__region2``, from ``g_tc[3].controller.reader.response_id[0]_reg`` is worse (42.3 ps). The worst hold path of the whole block at FF starts at an input, ``m3_axi_rdata[99]`` (+3.9 ps). The inputs have a minimum external delay of 0 and only a few ps of hold margin at FF, so the SoC must hold each input until the mean clock arrival at the block's registers.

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

Each rail may drop 3% of the supply from the SoC's source to the worst cell, and the levels share it. In sign-off runs 17 and 19 the block's own static drop, fed ideally at its M9 pins at the typical corner's 0.7 V, was 1.66% (11.6 mV) on ``VSS`` and 1.53% (10.7 mV) on ``VDD``, both at a FIFO macro of controller 1. That leaves 1.34% on ``VSS`` and 1.47% on ``VDD`` (9.4 mV and 10.3 mV at 0.7 V) for the SoC grid up to the block's pins. The block's drop assumes 2 mW in each of its 12 SRAM macros, so it is an estimate.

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
     - clock to ``ring_out_*`` at most 282.8 ps
     - setup at ``ring_in_*`` at most 257.7 ps
     - 4,309 ps of the 5 ns period less 150 ps uncertainty
   * - hold, FF
     - clock to ``ring_out_*`` at least 131.3 ps
     - hold at ``ring_in_*`` at most 44.5 ps
     - 78 ps after 8 ps uncertainty, with the receiver's clock later than the sender's

Scan
----

There are 16 scan chains, with ``scan_in[i]`` and ``scan_out[i]`` as the ends of chain i. Chains 0 to 14 hold the ``clk`` domain and chain 15 the ``ring_clk`` domain, so no chain crosses clocks. In shift mode ``scan_en`` is high, every clock gate is open, both clocks run at 10 ns and every scan port has 2.5 ns each way. Every flip-flop drives its QN output into the chain, so a chain with an odd number of flip-flops delivers each bit inverted. The lengths below are from the scan shift flush of the own checks (``make scan-flush``) on the layout of release 1.1, which passed on all 16 chains and 14,537 flip-flops.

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
     - 118
     - same polarity

Each scan output has a buffer of its own (``BUFx2``) between the port and the net of its chain's last flip-flop, which also feeds logic.

Spare cells
-----------

The layout carries 53 groups of spare cells for metal-only fixes, 689 cells and a ``TIELOx1`` in each group, named ``spare_UNIT_GROUP_KIND`` (the plan, section Spare cells). Each group holds two ``INVx2`` and one each of ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x2``, ``AO22x1`` (with an inverter, a two-way select), ``BUFx2``, ``BUFx4`` and ``SDFHx1``, so the layout has 106 ``INVx2``, 53 of every other kind and 53 ties, all LVT. Every input is tied low by its group's tie and every output is free. The gates and ties are ``dont_touch``; the flip-flops hang on the free ``clk`` tree, outside the scan chains, with their data, scan input and scan enable tied low, so a flip-flop used in a fix already has its clock. A fix cuts the tie of the pins that it uses. The places below are the centres of each group's cells, in um from the die's lower left corner, and the distances are from each register of the unit to the nearest group of its own, Manhattan, from ``make spare-cells`` on the layout of release 1.1.

.. list-table::
   :header-rows: 1

   * - Unit
     - Groups
     - Places (x, y)
     - Register to nearest group: median, 95%, farthest
   * - transfer controller 0 (``tc0``)
     - 10
     - 0: 24.5, 77.0, 1: 9.1, 84.7, 2: 24.8, 95.0, 3: 33.4, 59.2, 4: 10.9, 63.6, 5: 8.3, 106.7, 6: 40.0, 82.0, 7: 55.1, 125.3, 8: 22.1, 124.8, 9: 61.4, 114.3
     - 9.0, 16.0 and 23.2 um over 2,777 registers
   * - transfer controller 1 (``tc1``)
     - 10
     - 0: 62.4, 98.8, 1: 76.4, 120.1, 2: 95.9, 105.1, 3: 47.2, 62.2, 4: 54.6, 80.4, 5: 102.4, 123.8, 6: 80.6, 98.3, 7: 131.5, 124.5, 8: 147.7, 123.2, 9: 164.2, 124.6
     - 8.9, 15.8 and 20.5 um over 2,776 registers
   * - transfer controller 2 (``tc2``)
     - 10
     - 0: 142.6, 62.3, 1: 98.6, 92.5, 2: 122.1, 83.7, 3: 80.9, 30.4, 4: 124.9, 49.3, 5: 161.0, 107.8, 6: 119.9, 66.9, 7: 161.8, 57.2, 8: 166.4, 75.4, 9: 136.4, 96.9
     - 9.7, 17.8 and 25.6 um over 2,776 registers
   * - transfer controller 3 (``tc3``)
     - 10
     - 0: 108.1, 11.9, 1: 108.0, 33.6, 2: 122.4, 19.6, 3: 74.7, 10.8, 4: 89.7, 8.8, 5: 170.7, 40.7, 6: 90.5, 24.1, 7: 133.3, 36.7, 8: 164.7, 13.1, 9: 136.7, 7.4
     - 9.3, 16.7 and 30.3 um over 2,776 registers
   * - parameter processor and RAM (``processor``)
     - 3
     - 0: 86.3, 74.0, 1: 48.6, 45.4, 2: 85.3, 41.4
     - 11.3, 25.4 and 43.7 um over 777 registers
   * - channels and queues (``channels``)
     - 4
     - 0: 50.3, 12.0, 1: 6.9, 41.3, 2: 19.6, 49.1, 3: 23.8, 33.0
     - 9.5, 21.6 and 34.5 um over 1,177 registers
   * - completion (``completion``)
     - 2
     - 0: 69.1, 23.4, 1: 46.1, 35.3
     - 10.9, 20.7 and 28.4 um over 266 registers
   * - registers and ring (``registers``)
     - 4
     - 0: 38.4, 47.7, 1: 43.7, 5.7, 2: 10.4, 14.6, 3: 49.8, 27.4
     - 11.4, 21.8 and 36.6 um over 1,212 registers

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

The LEF and the three Liberty models are released in the repository's ``views`` folder. Each starts with a comment line that names ``make views``, which generates it, and ``make views-release``, which copies a fresh build there. The sign-off check ``rebuilt`` requires the released files to equal those of the layout that it signs off (the LEF exactly, the Liberty within 1% or 0.5 ps). The released files are those that ``make views`` built from the layout of build A of release 1.1 (commit bab0103), and the clean build of that commit built them again equal: ``rebuilt`` compared them in sign-off runs 17 and 18. A later layout is released with ``make views-release`` and ``signoff run`` given the same layout (``LAYOUT_DIR`` and ``-D layout``).

Liberty models
~~~~~~~~~~~~~~

Each model is written by OpenSTA's ``write_timing_model`` from the functional constraints without ``set_driving_cell``, on the extracted parasitics of its own corner. It has every port and the supply pins, ``clk`` and ``ring_clk`` as clocks with their clock tree paths, setup and hold arcs of the port registers on 655 inputs (no hold arc on the two resets, which have none in the constraints), and clock-to-output arcs on 950 outputs. It has no arcs for ``scan_en``, which both modes hold constant, for ``rlast`` and ``bid``, which are not read, and for the 136 constant outputs. No port path passes an SRAM macro, so the port arcs do not rest on the typical-only macro views.

The functional models serve the shift mode as well, because ``scan_en`` is constant in both modes and every port path runs through the same registers and clock gates. No model was written from the shift constraints for the layout of release 1.1, and no figure of such a model is given here. The flat shift-mode timing of the scan ports agrees with the functional model as closely as the functional ports do (below).

The comparison with flat timing of the same views at the same corner and mode showed two differences. The model's input arcs equal the flat figures to within 0.6 ps when neither side is derated, but ``write_timing_model`` sets the derates aside, so the models carry no on-chip variation, and a derate that the SoC applies to the instance does not reach setup and hold arcs. Each output has one table, of its latest path, and its pin carries the capacitance of the block's internal net, which the table counts again. The model's clock-to-output is therefore later than the flat one, so it is pessimistic for setup at the receiving register and optimistic for its hold.

.. list-table:: Model less flat timing at the inputs, sign-off conditions (``BUFx4`` drivers, 5% derates), ps
   :header-rows: 1

   * - Ports compared
     - Setup, SS
     - Setup, FF
     - Hold, SS
     - Hold, FF
   * - ``m0_axi_arready`` (AR)
     - -24.6
     - -17.3
     - -19.6
     - -8.7
   * - ``m0_axi_wready`` (W)
     - -28.3
     - -18.6
     - -21.1
     - -9.3
   * - ``m0_axi_rvalid``, ``rdata[0]``, ``rdata[127]`` (R)
     - -17.1 to -15.2
     - -13.3 to -12.0
     - -18.8 to -18.0
     - -8.6 to -7.6
   * - ``evt[0]``, ``evt[63]``
     - -28.5 to -27.9
     - -19.6 to -19.2
     - -21.4 to -18.0
     - -9.2 to -8.2
   * - ``ring_in_data[0]``, ``ring_in_frame``
     - -19.5 to -17.3
     - -11.1 to -10.3
     - -11.4 to -10.9
     - -5.5 to -5.3
   * - ``scan_in[0]``, ``scan_in[15]`` (shift)
     - -20.4 to -8.5
     - not run
     - -21.1 to -15.2
     - not run

.. list-table:: Model less flat clock-to-output, sign-off conditions, ps
   :header-rows: 1

   * - Ports compared
     - Latest, SS
     - Latest, FF
     - Earliest, SS
     - Earliest, FF
   * - ``m0_axi_arvalid``, ``araddr[39]`` (AR)
     - +11.2 to +23.5
     - +8.2 to +14.1
     - +27.8 to +36.4
     - +17.4 to +22.0
   * - ``m0_axi_wvalid``, ``wdata[0]``, ``wdata[127]`` (W)
     - +9.8 to +23.0
     - +7.7 to +13.8
     - +25.1 to +35.1
     - +15.8 to +21.2
   * - ``m0_axi_rready`` (R)
     - +28.6
     - +15.8
     - +40.2
     - +24.0
   * - ``irq_done[0]``, ``irq_error``
     - +8.4 to +33.8
     - +7.7 to +19.7
     - +22.6 to +45.1
     - +14.3 to +25.3
   * - ``ring_out_data[0]``, ``ring_out_frame``
     - +8.5 to +23.3
     - +4.3 to +11.6
     - +14.7 to +25.2
     - +8.2 to +13.4
   * - ``scan_out[0]``, ``scan_out[15]`` (shift)
     - +9.6 to +11.4
     - not run
     - +13.0 to +26.8
     - not run

Without drivers and derates the input arcs agree within 0.1 ps at SS, TT and FF, and the model's clock-to-output is 6 to 36 ps later than flat for the latest path and 10 to 51 ps for the earliest. The shift mode was compared at SS only. The SoC should therefore time the paths to and from the block's ports flat, with each instance's netlist and SPEF, or add the figures above as margin: 29 ps to the setup and hold requirements of the inputs and 46 ps to the hold of paths from the outputs at SS (20 ps and 26 ps at FF). The figures hold for the ports compared, and others may differ somewhat. They are of release 1.1's views (``scripts/compare_views.tcl`` on the views of build A at SS, TT and FF in the functional mode and at SS in the shift mode); release 1.0's differed from them by up to 5 ps.

The comparison is run after ``make views`` with ``sta -no_init -exit scripts/compare_views.tcl`` and ``LAYOUT_DIR``, ``VIEW_CORNER``, ``VIEW_MODE``, ``KIT_DIR`` and ``FLOW_HOME`` set. At the SoC's sign-off the block is named under ``[[macro]]`` with the released LEF, the GDS and the three models by corner (``signoff help levels``).

Estimates
---------

These figures rest on the typical-only SRAM views, which carry a 10% derate, or on assumed figures, and are estimates: the block's static IR drop (2 mW assumed for each SRAM macro), its power (59.5 mW at TT on the workload run, 48.3 mW of it in the macros), and every internal timing figure of a path to or from an SRAM pin, among them the hold margin of those paths at FF (+4.0 ps, from ``processor.next_set[36]_reg`` to the bank 0 macro of the parameter RAM). The block's worst hold margin at FF (+3.9 ps, from the input ``m3_axi_rdata[99]`` to its register) does not touch a macro. The power and hold figures are from sign-off run 17. The port budgets, the port arcs of the Liberty models, the clock arrivals and the ring and scan figures do not depend on them.
