Murex-DMA integration
=====================

Murex-DMA is delivered as one hard block, ``murex_dma``, with ``NUM_TC`` = 4. The SoC places it twice, one instance beside each DSP cluster. Both instances are the same layout and the same views. Each has its own clocks, resets, event and interrupt lines, four AXI4 master ports to its cluster's fabric, and one position on the SoC's register ring. Ports and behaviour are specified in the Murex-DMA interface specification, and the structure in the Murex-DMA plan.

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

``clk`` and ``ring_clk`` are asynchronous to each other, and the block synchronizes every crossing itself. ``evt`` is sampled by ``clk`` without a synchronizer, so the peripheral hub must drive it from the ``clk`` domain of the same cluster. An event must be low for at least one ``clk`` edge and high for at least one edge to be seen.

In scan shift both clocks run at 100 MHz with ``scan_en`` high, and every clock gate inside the block is open. ``scan_en`` must be low in functional mode.

The port budgets are counted from the mean clock arrival at the block's registers. The SoC clock tree must therefore be balanced to the block's insertion delay, which the Liberty view gives for each clock.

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

Both resets may be asserted asynchronously. Each is synchronized inside the block, and the logic enters and leaves reset at the third edge of its clock after the edge that first samples the port. At power-up both resets are held low for their minimum lengths after both clocks are stable, in either order.

``rst_n`` must be asserted in the same cycle as the fabric's reset of the block's slave ports or earlier, and the fabric must hold its reset for at least as long as ``rst_n``. The fabric samples nothing during its reset, so the block's valid outputs, which fall three edges after ``rst_n`` is sampled low, are never taken. The fabric's reset must end no later than ``rst_n``.

Either reset may be asserted alone at any time. A core reset leaves the ring running, and an access to the block in that time gets status 0x03. A ring reset leaves the core running. A ring reset released in the middle of a frame drops the rest of that frame at this node.

Register ring
-------------

The ring is a chain of nodes, each passing ``ring_out_data[7:0]`` and ``ring_out_frame`` to the next node's ``ring_in_data[7:0]`` and ``ring_in_frame``. The two instances are two nodes of the SoC ring in any order. Each node adds one ``ring_clk`` cycle of latency. A frame is 20 bytes, and the master repeats an access that gets status busy.

The wire from one node's output to the next node's input must arrive within 2.25 ns of the ``ring_clk`` edge, as seen at the block's registers, so the SoC has 2.25 ns for the previous node's output delay, the wire and skew.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - SoC share
     - Edge
   * - ``m<n>_axi_*``
     - in
     - 500 ps
     - north (masters 0 and 1), east (masters 2 and 3)
   * - ``m<n>_axi_*``
     - out
     - 560 ps
     - north (masters 0 and 1), east (masters 2 and 3)
   * - ``evt``
     - in
     - 680 ps
     - south
   * - ``irq_done``, ``irq_error``
     - out
     - 625 ps
     - south
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     - 2.25 ns
     - west
   * - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     -
     - west
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 2.5 ns at 10 ns
     - west

Every input goes to one register at the edge and every output comes from one, except ``arready``, ``awready`` and ``wready``, which drive the load enables of their channel's output registers. The budgets assume that each input is driven by a ``BUFx4`` cell and that each output drives 5 fF.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - north
     - ``m0_axi_*`` on the west half, ``m1_axi_*`` on the east half
     - 820
     - M5, M7
   * - east
     - ``m2_axi_*`` on the north half, ``m3_axi_*`` on the south half
     - 820
     - M6, M4
   * - south
     - ``evt``, ``irq_done``, ``irq_error``
     - 69
     - M5, M7
   * - west
     - clocks, resets, ring, scan
     - 55
     - M4, M6

The north-east corner carries no pins. Each master's pins are grouped by channel, and the exact order is in the block's LEF and pin order file. The cluster fabric should be placed north and east of the block, with masters 0 and 1 to the north.

The constant outputs (``arlen[7:2]``, ``arsize``, ``arburst``, ``awid``, ``awlen[7:2]``, ``awsize``, ``awburst``) never change outside reset, and the fabric may tie its side instead. Cache, protection and QoS attributes are not driven and are set by the fabric.

Power
-----

The block uses M1 to M7 for signals and M8 and M9 for power. Its supply pins are the M9 straps of its mesh, VDD and VSS, and the SoC connects to them on M9 or above. The SoC routes no signal over the block. The block's own static drop is held within 3% of the supply a rail with 2 mW assumed for each of its 12 SRAM macros, so the SoC grid's drop to the M9 pins adds to it and must be budgeted at the SoC level.

Hand-off views
--------------

``make views`` builds the views below from the final database, the layout after the hold ECO, into ``build/flow/eco_vt/views``. The block is not yet signed off, so these are the views of the latest layout, not of a signed-off one.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - ``murex_dma.gds``, the layout of the block with the kit's cell layouts merged; the SRAM macros are left empty, as the kit ships no layout for them
   * - LEF
     - ``murex_dma.lef``, an abstract view with pins and obstructions
   * - Liberty
     - ``murex_dma_ss.lib``, ``murex_dma_tt.lib`` and ``murex_dma_ff.lib``, timing models of the ports in the ``func`` mode, each written in a session of its own corner and without the ports' driving cell
   * - Netlist
     - ``murex_dma.v``, the final Verilog netlist without filler cells
   * - SPEF
     - ``murex_dma.spef``, parasitics of the routed block with the kit's extraction rules
   * - SDC
     - the constraint files of ``func`` and ``shift`` with the environment and exception files that they source; they also source the sign-off tool's ``sdc.tcl`` for the mean clock arrival, which is not copied
   * - Pin order
     - ``murex_dma.pins``, the pin script's input

Timing in the Liberty and SPEF views rests on the typical-only SRAM views with a 10% derate, so the figures for paths through the macros are estimates.
