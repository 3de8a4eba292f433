Murex-DMA plan
==============

Murex-DMA is the event-triggered parameter-set DMA controller of the baseband DSP SoC. The SoC carries two instances, one per DSP cluster, and this plan covers one instance. The block is built flat as one level, ``murex_dma``, on ASAP7 with the core clock at 1.25 ns at the slow corner (SS, 0.63 V, 100 C). What is seen at the ports and in the registers is specified in the Murex-DMA interface specification.

An event selects a channel, the channel selects a parameter set and one of four queues, and the parameter processor turns the queued channel's set into a transfer request. One of four transfer controllers moves the data over its own AXI4 master port, and the completion unit raises interrupts or chains another channel. Configuration arrives over a byte-wide register ring in its own clock domain and crosses to the core through one bridge.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Contents
   * - Channel logic
     - ``event_logic``
     - ``clk``
     - 64 channels with event, enable, pending and missed bits, a 7-bit set map and a 2-bit queue map each, the rising-edge detectors and a lowest-number-first prioritizer that takes one channel a cycle
   * - Event queues
     - ``event_queue`` (4)
     - ``clk``
     - 16 channel numbers each in flip-flops, a 3-bit priority and a controller mask of ``NUM_TC`` bits
   * - Submission arbiter
     - ``submit_arbiter``
     - ``clk``
     - read-edge schedule, the priority of link read, configuration access and request, and the controller credits
   * - Parameter processor
     - ``param_processor``
     - ``clk``
     - forwarding register, update register, next-set register, transfer request register, link reload, null detection, early completion
   * - Parameter RAM
     - ``param_ram``
     - ``clk``
     - four ``fakeram7_128x64`` banks behind ``sram_128x64`` wrappers, one address for all four
   * - Transfer controller
     - ``transfer_controller`` (``NUM_TC``)
     - ``clk``
     - four read entries, eight write entries, read engine, read ID table, data FIFO, realigner, write engine, AXI output registers with skid buffers
   * - Data FIFO
     - ``data_fifo``
     - ``clk``
     - two ``fakeregfile_64x64`` macros on the core clock side by side, 64 rows of 128 bits, and 64 row valid bits
   * - Completion
     - ``completion_unit``
     - ``clk``
     - interrupt pending bits, four interrupt masks, chaining, error and null status
   * - Registers
     - ``config_regs``
     - ``clk``
     - every core register of the register map and the access window to the parameter RAM
   * - Ring node
     - ``ring_node``
     - ``ring_clk``
     - frame tracking, header decode and hop count, status and read data insertion
   * - Ring bridge
     - ``ring_bridge``
     - both
     - the only crossing between ``ring_clk`` and ``clk``
   * - Wrappers
     - ``clock_gate``, ``synchronizer``, ``reset_synchronizer``, ``sram_128x64``, ``data_fifo``
     - both
     - every kit cell and macro that the RTL names

Parameters
----------

The RTL takes its sizes from the package ``murex_pkg``. Only ``NUM_TC`` may change, and a change of it changes the port list, the pin order, the default of ``QMASK`` and the floorplan.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Range
     - Notes
   * - ``NUM_TC``
     - 4
     - 3 to 5
     - transfer controllers and master ports, read in ``ID`` bits 7:0
   * - ``NUM_CHANNELS``
     - 64
     - fixed
     - one event input each
   * - ``NUM_SETS``
     - 128
     - fixed
     - 256-bit parameter sets
   * - queues
     - 4
     - fixed
     - 16 entries each
   * - read entries
     - 4
     - fixed
     - each freed at its request's last read address
   * - write entries
     - 8
     - fixed
     - each freed at its request's last write response
   * - read IDs
     - 16
     - fixed
     - ID k owns FIFO rows 4k to 4k+3
   * - FIFO rows
     - 64
     - fixed
     - 128 bits each
   * - write bursts outstanding
     - 16
     - fixed
     - all with ID 0
   * - scan chains
     - 16
     - fixed
     - 15 on ``clk``, 1 on ``ring_clk``

With five controllers the fifth joins the default mask of queue 3. With three, the default mask of queue 3 names controller 2.

Request pipeline
----------------

Edges are core clock edges. Edge 0 is the edge at which the port register of ``evt[n]`` samples the event high. The table follows a lone event that finds its queue empty, the processor free and its controller idle.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registers loaded
     - Logic before the edge
   * - 0
     - ``evt`` port register
     - input path from the pin
   * - 1
     - bank address (read), forwarding register and forward select, pending bit, credits
     - rising-edge detect and enable, prioritizer, set map, queue bypass, arbiter, address mux
   * - 2
     - update register
     - bank output or next-set register through the forwarding mux
   * - 3
     - transfer request register, next-set register
     - address and count update, exhaustion and link decode, null detect
   * - 4
     - banks (write), controller request entry
     - next-set register to the bank inputs, request wires to the controller
   * - 5
     - AR output register of the controller (``arvalid`` high)
     - first burst address and length from the request entry
   * - 6
     - fabric samples ``arvalid``
     - outside the block

The event-to-request latency is 6 cycles against the bound of 7. The spare cycle is kept for the request wires from the processor in the centre to the controllers at the edges, which can take a register stage at edge 4 if placement shows that they need it.

Read and write edges
~~~~~~~~~~~~~~~~~~~~

A read at edge t has its write at edge t+3. A read can take place at an edge that is at least two edges after the previous read and is not a write edge. The arbiter knows both from registers: the read stage register marks a read at the previous edge, and the next-set register marks a write due at this edge. Under load, reads fall on every second edge and writes on the edges between, so one request is submitted every two cycles.

At a read edge the order of priority is a link read, then a configuration access to the RAM, then a request. A waiting request therefore loses at most two read edges, one to the link read of the request before it and one to a configuration access, because the ring brings at most one access a frame of 20 ring cycles (80 core cycles).

Every read edge except a link read reserves the write edge three edges later. A null set and a ring read keep the slot with the bank write enable low, so the slot pattern never depends on data.

Forwarding
~~~~~~~~~~

When a read's data reaches the update register, only the write-back of the read two edges earlier can still be pending. The forwarding register holds that read's set number with a valid bit. Every read except a link read loads it at its read edge, and the valid bit is cleared at the write edge of the read that loaded it, which is three edges later. A read two edges later loads the register first, so its valid bit stays set for its own compare. Reset clears the valid bit.

At a read edge the set number is compared with the forwarding register, and the result is registered as the forward select. One edge later the mux takes the next-set register in place of the bank outputs when the select is set, because the banks still hold the old set. The mux has two inputs, and its select comes from a register.

Link reload
~~~~~~~~~~~

When a request exhausts its set and the set has a link, the read edge after its own read reads the linked set. The link read is not compared with the forwarding register and does not load it. Its bank outputs are written into the exhausted set at the request's own write edge, each bank's output to the same bank's input. A link to the set itself therefore reloads the set as it stood in the banks before the request. The request costs two read edges.

Configuration access
~~~~~~~~~~~~~~~~~~~~

A ring access to ``PSET`` is served like a request. It takes the next read edge that no link read takes, is forwarded like a read, and a write is merged into the 64-bit word of its bank in the next-set register. The whole set is written back three edges after the read, since the banks have no write mask. A ring read returns the update register's word one edge after the read.

Credits and null sets
~~~~~~~~~~~~~~~~~~~~~

The arbiter takes a read entry and a write entry of the chosen controller at the pick, so a request never reaches a full controller. A set found null at the update register gives no request, and the processor returns both entries at the next edge, two edges after the pick.

Transfer controller
-------------------

A controller holds four requests for its read engine, each freed when the last read address of its request is issued, and eight for its write engine, each freed when the last write response arrives. Requests are executed in the order in which they arrive.

The read engine walks the source arrays in bursts of 1 to 4 beats that never cross a 64-byte boundary, issues one burst a cycle at most, and takes IDs 0 to 15 in turn across requests. It stops while the next ID in turn is busy, even if another ID is free. Read ID k owns FIFO rows 4k to 4k+3, and a read beat of ID k is written at row 4k plus the count of beats already received for that ID. Each row has a valid bit, and the last beat of a burst sets a last flag in its row. The write side reads rows in ID order, beat by beat, clears each row's valid bit, and frees the ID when it reads the row that carries the last flag. An ID is never freed when its last beat arrives, since the rows may still be unread (Models).

The realigner keeps the previous FIFO row and shifts the pair by the difference of the destination and source offsets within 16 bytes. The write engine walks the destination arrays by the same burst rule with ID 0, strobes the bytes of the array only, and keeps up to 16 bursts outstanding.

Each AXI output comes straight from a register. ``arready``, ``awready`` and ``wready`` drive the load enables of their channel's output registers, and a two-entry skid buffer behind each register absorbs the beat in flight, so a channel moves one beat a cycle. ``rready`` and ``bready`` are high outside reset, because FIFO rows and write response counts are reserved before a burst is issued.

Sixteen four-beat reads keep 64 beats in flight. At one beat a cycle that covers a read latency of 60 cycles from ``arvalid`` to the first R beat, with 4 cycles for the port registers and the FIFO.

Register ring and bridge
------------------------

The ring node forwards each byte one ``ring_clk`` cycle later, decrements the hop count of untaken headers, and executes an untaken header with hop count zero. It raises its bridge request after byte 6, when the address and write data are in, and writes the status and read data into bytes 15 to 19. A frame is 20 bytes, sized by the answer time below.

.. list-table:: Answer time of one access, worst case
   :header-rows: 1

   * - Step
     - ``clk`` cycles
   * - request through the two-flop synchronizer, with alignment
     - 3
   * - wait for a read edge, behind one link read
     - 5
   * - read, update register, answer register
     - 2
   * - acknowledge through two ``ring_clk`` flops, with alignment (3 ring cycles)
     - 12
   * - total
     - 22, that is 27.5 ns

The node has 8 ring cycles (40 ns) from byte 7 to byte 15, so the margin is 12.5 ns.

The bridge passes one access at a time with a four-phase request and acknowledge, each through a two-flop synchronizer. Address, data, a one-bit tag and the read data are held in registers without reset that load only while the handshake is idle, and the acknowledge returns the tag. The core-ready flag crosses to the ring domain the same way. When it falls, the node answers status 0x03, drops its request and waits for the acknowledge to fall. The core takes a request only after it has seen the request low since its own reset ended, and the node checks core-ready again before it writes read data with status done.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period, ``func``
     - Period, ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - ``clk``
     - 1.25 ns
     - 10 ns
     - 40 ps
     - 8 ps
   * - ``ring_clk``
     - ``ring_clk``
     - 5 ns
     - 10 ns
     - 150 ps
     - 8 ps

The modes are ``func`` and ``shift``, each with its own constraints. The two clocks are asynchronous. There are no clock groups and no multicycle paths. The only exceptions are on the ring bridge and the reset inputs. The held data, request and acknowledge paths of the bridge carry ``set_max_delay -ignore_clock_latency`` of one core period and ``set_false_path -hold``, each with a comment that gives the handshake rule that makes it safe. ``rst_n`` and ``ring_rst_n`` are false paths into the first flop of their synchronizers.

Resets
~~~~~~

Each reset port enters a two-flop ``reset_synchronizer`` in its own domain. The synchronized core reset then passes two register stages (``core_rst_stage`` and one register a unit, such as ``rst_processor``), and the ring reset one (``ring_rst_stage``). Every flip-flop has a synchronous reset. A reset port sampled low at edge k therefore holds the logic in reset from edge k+4 for ``rst_n`` and from edge k+3 for ``ring_rst_n``, and a port sampled high at edge k releases it so that edge k+4 or k+3 is the first edge at which the logic acts. Every clock gate enable includes its domain's reset, so gated groups see those edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Derivation
   * - ``rst_n``
     - 32 ``clk`` cycles
     - 4 edges to reach the logic and 1 to clear it, then core-ready must stay low for the ring node's synchronizer: 3 ring cycles to cross and 2 to be seen, 20 ``clk`` cycles, so 25, rounded up to 8 ring cycles
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - 3 edges to reach the ring logic and 1 to clear it, then the bridge request must stay low long enough for the core's synchronizer, 3 ``clk`` cycles, which is less than 1 ring cycle, so 5, rounded up to 8

The AXI fabric is reset together with ``rst_n``, so no burst is left half done on either side. The bridge's held registers have no reset, so a reset of one side never changes what the other side is still reading.

Clock gating
~~~~~~~~~~~~

Clock gates are ``ICGx1`` cells behind the ``clock_gate`` wrapper, with their test enable on ``scan_en``. They stop each idle transfer controller, the update and next-set registers when no read is in the pipeline, the bank clocks when no access is due, and register groups on their write enables. An idle decode comes from registers outside the group it gates.

Scan
~~~~

There are 16 scan chains. Chains 0 to 14 hold the ``clk`` domain and chain 15 the ``ring_clk`` domain, so no chain crosses clocks and no lockup latch is needed. The core domain has about 12,500 flip-flops (an estimate: 2,400 in each controller, 1,100 in the processor, 2,000 in the channels, queues and completion, 800 in the registers), so a core chain holds about 830. The ring domain has about 150. Chains are stitched after global placement in bands of equal count from south to north, out along the upper half of a band and back along the lower half. Once the clock tree is built each chain keeps its flip-flops and is walked again from its first flip-flop, each step taken among the next 64 of the old order by the wire to the next flip-flop plus 20 um for each picosecond by which its clock arrives more than 5 ps later at FF, so that few shift steps go from an early to a late clock branch. The first and last flip-flop of each chain, which face the scan ports, are taken near the clock's mean arrival. Each chain ends on a ``BUFx2`` of its own beside its ``scan_out`` pin, placed at stitching and legalized with the rest, because the last flip-flop's output also feeds logic. In ``shift`` mode both clocks run at 10 ns, every clock gate is open, and every port has 2.5 ns each way.

Floorplan
---------

The die is a rectangle 4 wide by 3 high, sized so that the synthesized cells and the macros fill 56% of the core. The RTL is frozen, and the outline below is taken from the frozen netlist and fixed in the flow settings (``frozen_scale``). The plan's first estimate of 8,000 um2 of cells is kept beside it.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen
     - First estimate
     - Derivation
   * - Macros
     - 3,317 um2
     - 3,317 um2
     - four banks of 16.72 x 21.6 um (1,445 um2) and eight FIFO macros of 8.36 x 28.0 um (1,873 um2)
   * - Cells
     - 9,028 um2
     - 8,000 um2
     - synthesized netlist, 63,190 cells, all LVT
   * - Core area
     - 22,051 um2
     - 20,210 um2
     - cells and macros at 56%
   * - Core margin
     - 1.35 um a side
     - 1.35 um a side
     - 5 rows of 0.27 um, for the power ring
   * - Die
     - 174.640 x 130.980 um
     - about 167.3 x 125.5 um
     - 4:3, 4 x 43.66 by 3 x 43.66 um
   * - Core
     - 171.94 x 128.25 um
     - about 164.6 x 122.8 um
     - die less the margins, rounded down to 475 rows and whole sites

Utilization counts cell and macro area against the core area, without the macro halos. A halo of 1.08 um keeps cells off every macro edge.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Reason
   * - Controllers 0 and 1 with their FIFO pairs
     - north edge, west and east halves
     - their master pins
   * - Controllers 2 and 3 with their FIFO pairs
     - east edge, north and south halves
     - their master pins
   * - Parameter RAM and processor
     - centre of the die
     - 256 bits meet at the update register, and requests fan out to all four controllers
   * - Channels, queues, completion
     - south of the centre
     - events and interrupts on the south edge
   * - Registers, ring node and bridge
     - west edge
     - ring and clocks on the west edge

Macros
~~~~~~

Every macro pin is on the macro's left edge on M4, so no macro is turned by 90 degrees. The four banks stand in a 2 by 2 cluster, 48.44 um wide (two banks and a 15 um channel) and 45.36 um high (two banks and a 2.16 um gap). The left column is mirrored about the vertical axis so that both columns face the channel, which holds the forwarding mux, the update and next-set registers, and the hold buffers of the bank inputs. The cluster is centred in the core and moves south and west only as far as it must to keep 6 um from the FIFO pairs.

Each FIFO pair stands upright 4.32 um inside its master's edge, centred on the master's pins. A north pair stands back to back, the left macro unmirrored with its pins to the west and the right one mirrored with its pins to the east, 16.77 by 28 um, and the controller's datapath sits on both sides. An east pair stands side by side, both unmirrored with their pins to the west, with a 5.4 um channel for the pins of the outer macro, 22.12 by 28 um. A stacked east pair would need 57 um of edge and fit only in a core higher than about 120 um, so the side-by-side form is used at every size. The macros block M1 to M4.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Span of the edge
     - Layers
     - Capacity at every second track
   * - north
     - ``m0_axi_*`` (west), ``m1_axi_*`` (east)
     - 820
     - 2% to 47% and 51% to 88%
     - M5, M7 in turn
     - 2,500
   * - east
     - ``m3_axi_*`` (south), ``m2_axi_*`` (north)
     - 820
     - 3% to 48% and 52% to 88%
     - M6, M4 in turn
     - 1,850, or about 1,320 with the shadowed M4 pins moved
   * - south
     - ``evt``, ``irq_done``, ``irq_error``
     - 69
     - 15% to 85%
     - M5, M7 in turn
     - ample
   * - west
     - clocks, resets, ring, scan
     - 55
     - 3% to 97%
     - M4, M6 in turn
     - ample

The north-east corner, 12% of each edge, carries no pins. The east edge is the tightest. Master 2 has 410 pins on 45 um, which M6 alone at every second track cannot hold (352), and M6 with the unshadowed M4 tracks holds about 590. An M4 pin that a FIFO macro shadows within 20 um of the edge is moved to M6, since it could not escape under the macro. Each master's pins are ordered by channel along its span, with the bit order of each bus running the same way, so the datapath behind them needs no crossing.

Power grid
~~~~~~~~~~

Signals use M1 to M7. The grid has M1 and M2 rails under the rows, M5 and M6 straps, and an M8 and M9 mesh whose M9 straps are the block's supply pins. The macros' M4 supply pins are strapped from M5 above them. The static drop must stay within 3% of the supply on each rail, 18.9 mV at 0.63 V, with 2 mW in each SRAM macro.

Clock structure
---------------

The ``clk`` pin stands on the west edge, at the middle of its span, and the registers fill the whole core. Synthesis gives one clock gate to each enable, 323 in all: 155 on ``clk`` with 4,393 flip-flops, four that stop the transfer controllers, and 160 behind those four with 9,548 flip-flops of the controllers' datapaths. 751 flip-flops run on the free clock. A controller's gate serves its 303 own flip-flops and 40 inner gates spread over up to 129 um of the die, and 53 gates have flip-flops more than 100 um apart. Left to the tree builder, each gate got a tree of its own below it and the free branches were delayed to match the deepest, so the mean insertion came to 446 ps at SS, a third of the period, with 106 ps between the earliest and latest register (tree 4 in the run table).

Every register is therefore placed two cells below the leaves of the tree (``flow/clock_leaves.tcl``, in the tree stage):

.. list-table::
   :header-rows: 1

   * - Registers
     - First cell
     - Second cell
   * - behind two gates (controller datapaths)
     - a copy of the controller's gate for its region
     - a copy of the inner gate for its region
   * - behind one gate
     - a buffer beside the gate
     - a copy of the gate for its region
   * - beside inner gates in a controller gate's region
     - the controller gate's copy
     - a leaf buffer
   * - on the free clock
     - a buffer beside the leaf buffer
     - a leaf buffer for each region

A region is at most 18 um on its longer side and carries at most 14 loads, where a gate's clock pin counts as five flip-flops (2.1 fF against 0.46 fF); a group of fewer than eight sinks is kept whole up to 28 um. A gate with sinks in several regions gets a copy in each, placed at the centre of its sinks and sized from ``ICGx1`` (up to 3 loads) to ``ICGx5`` (over 12) by its load, and a leaf buffer is a ``BUFx4`` up to 8 loads, a ``BUFx6f`` up to 14 and a ``BUFx8`` above. The copies share the gate's clock and enable, and take the test enable from the scan enable branch of their own region, so the netlist stays equal to the synthesized one (sign-off's ``equiv`` check passed on the tree-stage database of attempt F of the clock structure record). The tree builder then balances only the first cells, about 1,300 of them, and the nets below them are kept out of it. The tree runs from a ``BUFx12`` root with clock wires estimated on M5, and every clock driver whose pins see more than 48 ps at SS is taken one size up, in up to three rounds. The four banks and eight FIFO macros take their clock from a ``BUFx12`` beside their pins, fed from the gate copy of the region that they stand in, so that each macro is clocked with the registers that face it.

Leaf slew target
~~~~~~~~~~~~~~~~

Sign-off bounds the slew at every clock pin at 60 ps at TT. The tree is built for a leaf target of 54 ps at TT, a margin of 10%, on every clock pin of both clocks, of the clock gates and of the macros. Release 1.0 had none: its clock pins read 59.7 ps at TT in its sign-off runs and 62.29 ps in a later clean build of the same flow, always on registers of the 23 behind one ``BUFx6f`` leaf of the free clock (``completion.null_bits[28]_reg/CLK``), and on its tree-stage database no pin read more than 48.4 ps at TT on the tree stage's wire estimate, so routing added 11 to 14 ps to the worst leaves. The leaves were sized by load alone, with up to 24 loads over 20 um, and a group of fewer than eight sinks, however spread, was kept whole: one ``ICGx3`` drove seven registers over 32 by 33 um. The regions and sizes above follow from that: with 18 loads over 20 um, an ``ICGx5``, the largest gate, still drove 18 registers over 15 by 20 um at 41.3 ps on the estimate; with 14 over 18 um the worst pin read 33.5 ps (a FIFO macro's clock pin), every register pin 32.0 ps or less.

``flow/clock_slew.tcl`` measures every clock pin at TT, in a session of its own with the typical libraries. The flow stops where it reads more than the target: after the tree on the tree stage's wire estimate, against 44 ps (the target less the 10 ps that routing added on the 1.0 layout), and after routing and after the finishing stage on the layout extracted with the kit's rules and via resistances, against 54 ps. A stage that fails has its output set aside as ``NAME.over_target``. On the routed layout of release 1.0 it read 59.7 ps at ``completion.null_bits[28]_reg/CLK``, the figure and pin of sign-off's ``clocks`` check, and failed with 8 pins over 54 ps.

Each scan chain keeps its flip-flops and is walked again after the tree, with a cost for every picosecond by which the next flip-flop's clock arrives later at FF.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget at SS
     - Budget at FF
   * - mean ``clk`` insertion
     - 320 ps
     - 190 ps
   * - earliest to latest register
     - 70 ps
     - 40 ps
   * - gated to free mean
     - 15 ps
     - 10 ps
   * - port register from the mean
     - 40 ps (limit 62.5 ps)
     - 40 ps
   * - clock pin slew
     - 54 ps at TT (limit 60 ps)
     -

The hold margins are taken from what the flow's estimate overstates the routed slack by at FF, endpoint by endpoint, on the previous layout. After the tree, 95% of the endpoints lost at most 3.9 ps to routing, so the tree stage repairs to 4 ps. The global route stage repairs to 5 ps, which covers 94% of the endpoints. Routing then takes up to 8.5 ps from 1% of them, so the finishing stage repairs hold again on its own extracted parasitics, where the worst hold endpoint at FF matched sign-off's to 0.05 ps. It takes a cell of each path under 4 ps to its slower Vt twin of the same footprint and metal (SLVT to LVT, LVT to RVT), nearest the endpoint first and the launching flip-flop last, and keeps a swap only where setup keeps its slack or 4 ps. No cell moves and no wire changes. Setup is mended the same way after it: sign-off read setup 5.3 ps worse than the finishing stage's parasitics on the closing layout of commit 85eed34, so each path under 10 ps at SS takes cells of its data stages, from the endpoint back, to their faster twin (LVT to SLVT), where hold keeps 4 ps. Last, the driver of each net whose loads break Liberty's max_transition at SS takes its faster twin in the same way (``flow/slew_vt.tcl``): on the closing layout one placement repair buffer drove 55 loads to 322.2 ps against 320 ps, and after its swap the worst of them read 311.1 ps. The budget is 3,500 hold cells, most on scan steps between regions, against 9,828 on the previous tree. Release 1.1 has 3,812 (``scripts/hold_cells.tcl``): 2,125 on scan steps, 1,616 on functional paths and 71 at macro inputs. The tree stage leaves 3,183, and the global route stage adds the rest, 594 of them on scan steps: a step from a register to the next of its chain has no logic, so it needs a delay cell wherever the next register's clock arrives later by more than the flip-flop's clock-to-output less the hold margin, and the chains are walked in tree order on the tree stage's estimate, not on the routed arrivals. So the scan order against the routed clock arrivals limits the count, not the tree, whose smaller leaves for the slew target left the functional paths with 1,616 cells against 1,804 on release 1.0. A walk of the chains on the global route's arrivals ahead of its hold repair is where a further cut would come from; it was not tried for 1.1. Should the first whole sign-off run on the flow's layout still find a hold miss, ``make signoff`` runs the hold ECO (``make eco-vt``), which makes the same kind of swap on the cells of sign-off's hold paths under 4 ps, and a second whole run judges the layout after it.

Spare cells
-----------

A fix after tape-out should need new metal only, so the base layers carry spare cells (``flow/spares.tcl``, at the start of the placement stage, after global placement). They come in groups, each one cell of every kind that a small fix is built from, with one ``TIELOx1`` that ties all their inputs low; their outputs are left free:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a group
     - Builds
   * - inverter
     - ``INVx2``
     - 2
     - an inversion, a select for the multiplexer
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - a gating term, with the inverters any two-input function
   * - AOI21, OAI21, AOI22, OAI22
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a set or clear term, a compare
   * - XOR2
     - ``XOR2x2``
     - 1
     - a parity or compare bit, an inversion under control
   * - MUX2
     - ``AO22x1`` with an inverter of the group
     - 1
     - a two-way select; the kit has no multiplexer cell
   * - buffer
     - ``BUFx2``, ``BUFx4``
     - 1 each
     - a repeater, a hold or fanout fix
   * - flip-flop
     - ``SDFHx1``, the design's register
     - 1
     - a state bit; its data, scan input and scan enable are tied low

Each unit gets groups in proportion to its registers, two at least, 53 in all: ten for each transfer controller, three for the parameter processor, four for the channels and queues, two for completion and four for the registers and ring. A unit's groups stand at the centres of a k-means split of its registers' places after global placement, each on the register nearest its centre, so that they lie in the unit's rows and near its logic; the legaliser then spreads a group's cells around that spot. The 689 spares and 53 ties are 1.1% of the placed cells and 0.41% of the core's area.

The gates and ties are ``dont_touch``, so no repair takes them. ``global_connect`` skips ``dont_touch`` cells, so their supply pins stay off VDD and VSS, under the rails, until the finishing stage frees them for its ``global_connect`` and sets them ``dont_touch`` again; on the first layout of release 1.1, built before that step, sign-off's ``grid`` check found those 1,378 pins on no supply net. The flip-flops are left free, since the tree builder stops on a ``dont_touch`` flip-flop: each hangs on the free clock like any register, so a fix that needs a state bit finds it clocked. They are created after the scan chains are stitched and stay out of them, their scan enable tied low. Every name starts with ``spare_``, followed by the unit, the group and the kind (``spare_tc2_7_nand2``), so a script finds them. The cell census, the Vt mix and the floorplan and scan checks count them apart, the unit picture draws each group as a ring, and ``scripts/spare_cells.tcl`` (``make spare-cells``, one of the own checks) lists the groups and their places, measures each register's distance to the nearest group of its unit, and fails where a group lacks a kind, an input is not tied by its group's tie, an output drives a net, a gate or tie is not ``dont_touch`` or a spare flip-flop takes the scan enable. The integration notes list the kinds, counts and places of the released layout.

Repeatable build
----------------

Any clean build of a release commit must give the released layout and views byte for byte, so every stage's result must follow from its input database, the scripts and its pinned thread count alone: synthesis, the floorplan and placement stages at 8 threads, the tree, routing and finishing stages at 14, the views at 4. A step whose result follows memory addresses, the time or the thread schedule is taken out or pinned:

- ``optimize_mirroring``, in the placement and tree stages, orders its work by the nets' addresses: three runs on one database mirrored 19,253 to 19,255 cells, and two runs of the tree stage on one placement database gave the same database after every step up to it and different ones after it. ``flow/mirror.tcl`` stands in for it: in the order of the cells' names, it flips a cell about its vertical axis, on the same sites, where that shortens the half-perimeter of its nets of up to 40 pins, in two passes. It runs last in the placement and tree stages, and in the route stage after the legalisation of the repaired cells, since ``detailed_placement`` resets every cell's orientation to its row's; on the 1.0 layout that had undone the tree stage's mirroring (HPWL 368,116 to 375,656 um in the route stage's legalisation).
- The tree stage takes the macros in the order of their names, and the drivers that it sizes up for the slew in the order of theirs.
- Detailed routing repeats only at a fixed thread count, so the back end pins its own (``BACKEND_THREADS``).
- The writers stamp the time of writing into three kinds of file: the dates of the GDS's library and structure records, the ``*DATE`` line of each SPEF, and the ``tIME`` chunk and date texts of a picture drawn by ImageMagick. ``flow/stream.py`` writes the GDS with those dates zero, ``flow/spef_date.sh`` replaces each SPEF's date line by ``*DATE "not recorded"`` as the route stage (in a make step of its own), the finishing stage and the views write them, and the pictures are written without the time chunks.

The placement and tree stages were each run a second time on the same input database at their pinned thread counts, and gave the same output byte for byte. Two builds of the release commit gave equal outputs at every stage, the GDS and SPEF files included, but the route and finishing stages' databases (``grt.odb``, ``route.odb``, ``final.odb``): these hold the same layout (their DEF, guides, parasitics and netlists are equal) and differ in the order of their pin-access records, which the route stage's setup repair adds for the cells it takes to SLVT. Two runs of the route stage's first steps on one tree-stage database also differed there, so that order follows the run and not the scripts; it is not yet pinned (``runs/release_1_1.rst``, section Pin-access records). The three builds of release 1.2 were equal at every stage, the route and finishing databases included, but ``grt.odb`` (``runs/release_1_2.rst``).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - Event to AR
     - 6 cycles, bound 7
     - Request pipeline table
   * - Set read to write-back
     - 3 cycles, bound 4
     - read at t, update at t+1, next set at t+2, write at t+3
   * - Submission
     - one request every 2 cycles
     - one read and one write of the single-port banks for each request
   * - Controller rate
     - one beat a cycle each way
     - skid buffers on the AXI outputs, 64 beats in flight
   * - Bank read to update register
     - 240 ps clock to output, 15 ps wire, 90 ps mux, 30 ps setup, 40 ps uncertainty
     - 218 ps of the typical-only view with a 10% derate, so 415 ps of 1,250 ps, an estimate
   * - Event to bank address
     - about 21 gate levels, 875 ps
     - port register 50 ps, detect and enable 2 levels, prioritizer 7, set map 6, bypass and arbiter 4, address mux 2, at 35 ps a level, wire 40 ps, hold buffers 50 ps, against 1,155 ps after uncertainty and a 55 ps macro setup, an estimate
   * - Cells
     - 59,561 at synthesis
     - about 11,400 a controller and 14,400 for the rest (Size, below), 3,500 hold cells (Clock structure, above) and about 3,000 clock and repair buffers
   * - Pins
     - 820 north, 820 east, 69 south, 55 west
     - 410 a master
   * - Vt
     - SLVT at most 32% of cells
     - synthesis and placement on LVT, SLVT only on paths that fail on LVT, counted after routing
   * - IR drop
     - 18.9 mV a rail
     - 3% of 0.63 V

The port budgets of the specification are counted from the mean clock arrival at the registers. Each port has its own register at the edge, so the internal share of each port path is the period less the external delay and the uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - External
     - Internal share
   * - AXI inputs
     - 500 ps
     - 710 ps
   * - AXI outputs
     - 560 ps
     - 650 ps
   * - ``evt``
     - 680 ps
     - 530 ps
   * - ``irq_done``, ``irq_error``
     - 625 ps
     - 585 ps
   * - ring inputs and outputs
     - 2.25 ns
     - 2.6 ns
   * - every port in ``shift``
     - 2.5 ns
     - 7.46 ns

The bench prints ``FIGURE event_latency_cycles``, the largest latency of an event to an idle controller, ``FIGURE submit_interval_cycles``, the mean interval of back-to-back submissions to idle controllers at the AR ports, and ``FIGURE tc_beats_per_cycle``, the least over controllers and directions of the beats moved per cycle in the sustained workload.

Size
~~~~

The planned size is the frozen netlist with ``NUM_TC`` = 4: 59,561 standard cells, all LVT, and the 12 macros (59,573 instances, 8,781 um2 of standard cells, in the synthesis report of the clean build of commit 0a5a3f8, on the RTL of commit 664681c). Synthesis keeps registers out of the read ports of small arrays, so that every register keeps its RTL name, and keeps the RTL's encoding of every state machine; the netlist with the ring bridge's state machine recoded one-hot had 59,946 cells, and the earlier netlist with registers merged into read ports 63,178 cells and 96 flip-flops without an RTL name. The same synthesis also makes a quick mapping of every unit alone, without flattening, and that report gives the split. It counts 84,348 standard cells. The flat netlist has 29% fewer, because it shares logic across unit boundaries and maps it for delay into larger cells. Flip-flops keep their unit's name in the flat netlist, so their count there is exact. The table is printed by ``python3 scripts/unit_sizes.py build/flow/reports build/flow/synth.v``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, unit mapped alone
     - Share
     - Flip-flops in the netlist
   * - transfer controller, each of 4
     - 16,002 to 16,018
     - 19.0%
     - 2,776
   * - parameter processor
     - 4,488
     - 5.3%
     - 777
   * - registers
     - 5,434
     - 6.4%
     - 1,001
   * - channel logic
     - 3,266
     - 3.9%
     - 257
   * - event queues, 4
     - 4,072
     - 4.8%
     - 888
   * - completion
     - 1,764
     - 2.1%
     - 266
   * - ring bridge and node
     - 835
     - 1.0%
     - 205
   * - submission arbiter
     - 443
     - 0.5%
     - 32
   * - parameter RAM (four macros), reset synchronizers and top level
     - 14
     - under 0.1%
     - 7
   * - total
     - 84,348
     - 100%
     - 14,537

Taken in these shares, each controller holds about 11,400 cells of the netlist and the rest of the block about 14,400. The first estimate of 7,000 a controller and 15,000 for the rest was low on the controllers, whose request entries alone (four read and eight write entries) took 5,543 of those cells in each in the earlier netlist.

``NUM_TC`` stays at 4, the planned value of the accepted range of 3 to 5. The requirements put masters 0 and 1 on the north edge and 2 and 3 on the east edge and count 12 macros, two FIFO macros for each of four controllers, and the block's bandwidth is four beats a cycle each way. Three controllers would come to about 48,600 cells at synthesis, nearer the requirements' estimate of about 50,000 placed cells, but they would drop a master, two macros and a quarter of the bandwidth. The estimate is therefore exceeded, and the count above is the planned size.

The layout of release 1.2 (``runs/release_1_2.rst``) has 69,317 placed cells without taps, fill, macros and spare cells, and 742 spare cells: 59,721 of the netlist and its resizing, 3,797 hold cells, 1,675 copies of clock gates and 1,221 clock buffers, 2,231 repair buffers, 656 input port buffers and 16 scan output buffers (``scripts/cell_census.tcl``). The layout of release 1.1 (``runs/release_1_1.rst``) had 69,028 placed cells without taps, fill, macros and spare cells, and 742 spare cells: 59,438 of the netlist and its resizing, 3,812 hold cells, 1,692 copies of clock gates and 1,201 clock buffers, 2,213 repair buffers, 656 input port buffers and 16 scan output buffers (``scripts/cell_census.tcl``); the smaller clock leaves of release 1.1 took about 1,400 cells more than release 1.0. The closing layout of release 1.0 (the routed layout of the clean ``make signoff`` of commit 0266d9f, ``runs/signoff_run13.rst``) had 67,638 placed cells, without taps, fill and macros: 59,356 of the netlist and its resizing, 3,765 hold cells, 972 copies of clock gates and 731 clock buffers, 2,142 repair buffers, 656 input port buffers and 16 scan output buffers (``scripts/cell_census.tcl``). The layout of commit 61e617e had 67,950 with 3,632 hold cells, and the second layout 79,103 with 9,925.

Models
------

Two Murphi models were checked with Rumur before the parameter processor and the transfer controller were written. Each is written at the smallest size at which requests collide, and ``make model`` runs them outside CI. Idle fields are undefined so that they do not multiply the states.

Request pipeline
~~~~~~~~~~~~~~~~

The request pipeline model steps every register of the pipeline at each core clock edge: channel event and pending bits, one queue, the read-edge schedule, the bank output, the forwarding register, the forward select, the update register, the next-set register, the write edge, the link read, configuration accesses, credits and a controller that frees its entries in order. It has two sets, two channels (channel 1 on set 0 or on set 1, chosen at the start), a queue of 2, two read and two write entries, and set contents reduced to a count of 0 to 2 (0 is null) and a link to set 0, set 1 or none. Ring writes change the count or the link alone, as a 32-bit write changes one field. It checks that every read returns the set as written by every earlier request and configuration access in read order, that no set differs from that reference once no write to it is pending, that a pending channel is queued exactly once, that no credit is lost or taken twice, and that a ready request or a configuration access waits no more than two read edges.

Deadlock freedom follows from the wait bounds, the credit count and the queue check: every queued request reaches the head, waits at most two read edges once its controller has room, and every controller regains its entries. The model also checks, cut down to a queue of 1, one read and one write entry and channel 1 on set 1, that from every reachable state a state with every queue, channel, access and pipeline stage empty and every credit returned can be reached.

Read IDs and FIFO rows
~~~~~~~~~~~~~~~~~~~~~~

The FIFO model has two read IDs with rows 4k to 4k+3, bursts of 1 to 4 beats, IDs taken in turn, a slave that returns the beats of each ID in order and interleaves IDs beat by beat in any order, and a write side that reads rows in ID order whenever it likes. A read beat for an ID without a burst, a beat beyond the burst length, and a write to a valid row are errors. It checks that data leaves the FIFO in burst and beat order, that no row is overwritten before it is read, and that every burst can be delivered (no state without a move, and an empty state reachable from every state).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time
   * - request pipeline
     - no error
     - 2,627,772
     - 131 s
   * - request pipeline, cut down, with reachability of the empty state
     - no error
     - 325,332
     - 137 s
   * - read IDs and FIFO rows
     - no error
     - 2,300
     - under 1 s
   * - forwarding valid bit cleared at every write edge
     - error, read data
     - 5,772
     - 1 s
   * - link read loads the forwarding register
     - error, read data
     - 13,696
     - 1 s
   * - null set keeps its credits
     - error, credit count
     - 24,496
     - under 1 s
   * - read ID freed at its last beat
     - error, row overwritten
     - 149
     - under 1 s

The figures are from ``make model`` with four threads on the build machine, Rumur 2025.02.02 and gcc -O2 -mcx16. The reachability check on the full request pipeline model did not end within 25 minutes, so it runs on the cut-down copy. The full model with one entry of each kind was also run first and passed, but it could not read two requests back to back, so it was enlarged to two entries. The state counts of the runs that fail vary from run to run, because the four threads reach the error at different points.

Findings
~~~~~~~~

Each rejected alternative is kept in the models as a constant, and ``make model`` runs it and expects the error below.

.. list-table::
   :header-rows: 1

   * - Alternative
     - Counterexample
     - Rule in the plan
   * - forwarding valid bit cleared at every write edge
     - a ring read of set 1 at edge t-2, a request of set 0 at t and a ring read of set 0 at t+2: the write edge of the first read clears the valid bit at t+1, and the second ring read returns set 0 as it was before the request
     - the valid bit is cleared only at the write edge of the read that loaded it
   * - link read loads the forwarding register
     - a request exhausts set 0, which links to set 1, and a ring read of set 1 two edges after the link read takes the next-set register, which holds the null set, instead of set 1 from the banks
     - a link read neither compares nor loads the forwarding register
   * - null set keeps its credits
     - a ring write makes set 0 null, and one event on it takes the controller's entries for good
     - the processor returns both entries of a null set
   * - read ID freed at its last beat
     - ID 0 and ID 1 issue single-beat bursts, ID 0's beat arrives, ID 0 is issued again, and its new beat overwrites row 0 before the write side has read it
     - an ID is freed when the write side reads its last row

Decisions
~~~~~~~~~

Writing the models fixed these points, which the RTL follows:

- every read edge except a link read reserves its write edge, and a null set or a ring read keeps the slot with the write enable low,
- the next-set register of a null set or a ring read holds the set as read, so a forwarded read two edges later gets the right data,
- the link read's bank outputs go straight to the banks' inputs at the request's write edge, and the next-set register is not used for it,
- a ring write is merged into the forwarded set, never into the bank output alone,
- a channel picked at a read edge whose queue is empty passes to the processor at that edge, and its pending bit is not set,
- the read engine waits for the next ID in turn even if another ID is free, which keeps the FIFO in ID order,
- each FIFO row carries a last flag, so the write side does not need the burst length once the ID is free.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model has one queue and one controller, so queue priorities, controller masks and the pick among controllers are not modelled. The set contents keep only the count and the link, so addresses, indices, the ``static`` and ``early`` bits, A and AB synchronization, completion and chaining are not modelled, and a chain trigger is treated as one more event input. The prioritizer is fixed priority by design, so the time a channel waits for its pick while lower channels of its queue keep it full is not bounded. The FIFO model leaves out error responses, the realigner and the write engine, and the cycle timing of the FIFO macros. These parts are covered by the bench.
