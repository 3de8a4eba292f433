Murex-DMA interface
===================

Murex-DMA moves data for one DSP cluster. An event on one of 64 inputs selects a channel, the channel names a parameter set and one of four queues, and the parameter processor turns the set into a transfer request for one of four transfer controllers. Each controller reads the source over its own AXI4 master port and writes the destination over the same port. Completion sets an interrupt pending bit or triggers another channel. Registers and the parameter RAM are reached over a byte-wide register ring in its own clock domain.

This document gives what is seen at the ports and in the registers. A bench that drives the ports and follows these rules needs nothing else. All counts of cycles are core clock (``clk``) cycles unless stated.

Ports
-----

Every output comes from a register, and ``scan_out`` comes from the last flip-flop of its chain. Every input is sampled by a register at the port, except ``arready``, ``awready`` and ``wready``, which drive the load enables of their channel's output registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - frame bit from the previous node
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - frame bit to the next node
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs
   * - ``evt``
     - in
     - 64
     - ``clk``
     - event inputs, one a channel
   * - ``irq_done``
     - out
     - 4
     - ``clk``
     - completion interrupts, one a mask register
   * - ``irq_error``
     - out
     - 1
     - ``clk``
     - error interrupt
   * - ``m<n>_axi_*``
     - 
     - 410 each
     - ``clk``
     - AXI4 master of transfer controller n, n = 0 to 3

Each master port has the signals below. The bits marked constant never change outside reset, and they stay in the port list for the fabric.

.. list-table::
   :header-rows: 1

   * - Channel
     - Signals
     - Values
   * - AR
     - ``arvalid`` out, ``arready`` in, ``araddr[39:0]`` out, ``arid[3:0]`` out, ``arlen[7:0]`` out, ``arsize[2:0]`` out, ``arburst[1:0]`` out
     - ``araddr[3:0]`` = 0, ``arlen`` 0 to 3 (``arlen[7:2]`` constant 0), ``arsize`` constant 4 (16 bytes), ``arburst`` constant 1 (INCR)
   * - R
     - ``rvalid`` in, ``rready`` out, ``rdata[127:0]`` in, ``rid[3:0]`` in, ``rresp[1:0]`` in, ``rlast`` in
     - ``rready`` is 1 outside reset
   * - AW
     - ``awvalid`` out, ``awready`` in, ``awaddr[39:0]`` out, ``awid[3:0]`` out, ``awlen[7:0]`` out, ``awsize[2:0]`` out, ``awburst[1:0]`` out
     - ``awaddr[3:0]`` = 0, ``awid`` constant 0, ``awlen`` 0 to 3, ``awsize`` constant 4, ``awburst`` constant 1
   * - W
     - ``wvalid`` out, ``wready`` in, ``wdata[127:0]`` out, ``wstrb[15:0]`` out, ``wlast`` out
     -
   * - B
     - ``bvalid`` in, ``bready`` out, ``bid[3:0]`` in, ``bresp[1:0]`` in
     - ``bready`` is 1 outside reset

While the logic behind a port is in reset (see Resets), every valid and ready output is 0, ``irq_done`` and ``irq_error`` are 0, and ``ring_out_frame`` is 0.

Parameter sets
--------------

The parameter RAM holds 128 sets of 256 bits. Set s, bytes 4w to 4w+3, is register window word w of the set (see the register map).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 39:0
     - ``src_addr``
     - source byte address
   * - 79:40
     - ``dst_addr``
     - destination byte address
   * - 95:80
     - ``a_count``
     - bytes in an array
   * - 111:96
     - ``b_count``
     - arrays in a frame
   * - 127:112
     - ``c_count``
     - frames
   * - 143:128
     - ``src_b_index``
     - signed, added to the source address between arrays
   * - 159:144
     - ``dst_b_index``
     - signed, added to the destination address between arrays
   * - 175:160
     - ``src_c_index``
     - signed, added to the source address between frames
   * - 191:176
     - ``dst_c_index``
     - signed, added to the destination address between frames
   * - 207:192
     - ``link``
     - set to reload from when the set is exhausted, 0xFFFF for none
   * - 223:208
     - ``b_count_reload``
     - ``b_count`` for the next frame of an A-synchronized set
   * - 255:224
     - ``options``
     - see below

Sign extension of the 16-bit indices is to 40 bits, and address arithmetic wraps at 2^40. A ``link`` other than 0xFFFF names set ``link[6:0]``, and its upper bits are ignored.

.. list-table:: Option bits (bit n is set bit 224+n)
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``sync_ab``
     - 0 for A synchronization (one array an event), 1 for AB synchronization (one frame an event)
   * - 6:1
     - ``code``
     - completion code, 0 to 63
   * - 7
     - ``final_irq``
     - set interrupt pending bit ``code`` when the request that exhausts the set completes
   * - 8
     - ``inter_irq``
     - set interrupt pending bit ``code`` when any other request completes
   * - 9
     - ``final_chain``
     - trigger channel ``code`` when the request that exhausts the set completes
   * - 10
     - ``inter_chain``
     - trigger channel ``code`` when any other request completes
   * - 11
     - ``static``
     - the set is written back unchanged and never linked
   * - 12
     - ``early``
     - completion is signalled when the request is submitted, not when its last write response arrives
   * - 31:13
     - reserved
     - stored, no effect

A set is null when ``a_count``, ``b_count`` or ``c_count`` is 0. The null set written by the processor is all zeros except ``link`` = 0xFFFF.

Set update
~~~~~~~~~~

Every event that reaches the parameter processor reads the channel's set once. A non-null set gives exactly one transfer request and is then written back as follows, with ``b`` = ``b_count`` and ``c`` = ``c_count`` as read.

.. list-table::
   :header-rows: 1

   * - Case
     - Request
     - Written back
   * - A sync, b > 1
     - one array at ``src_addr`` and ``dst_addr``
     - ``b_count`` = b - 1, addresses plus their B indices
   * - A sync, b = 1, c > 1
     - one array
     - ``b_count`` = ``b_count_reload``, ``c_count`` = c - 1, addresses plus their C indices
   * - AB sync, c > 1
     - b arrays, array i at the addresses plus i times the B indices
     - ``c_count`` = c - 1, addresses plus their C indices, ``b_count`` unchanged
   * - A sync, b = 1, c = 1, or AB sync, c = 1
     - as above, and the request exhausts the set
     - the linked set if ``link`` is not 0xFFFF, else the null set
   * - ``static`` set
     - as above, final at b = 1 and c = 1 (A) or c = 1 (AB), as for any other set
     - the set as read

A request that exhausts its set is final, every other request is intermediate. In A synchronization the C index is added to the address of the last array of the frame, in AB synchronization to the address of the first array of the frame.

The linked set is the content of set ``link[6:0]`` in the RAM at the read edge that follows the request's own read, so a link to the set itself restores the set as it was before the request. The linked set is copied whole, its own ``link`` included.

A null set gives no request. Its channel's bit in ``NULL`` is set and ``irq_error`` rises, and the set is not written.

Transfer requests and data movement
-----------------------------------

A transfer request moves ``a_count`` bytes for each array. The transfer controller reads each source array in bursts and writes each destination array in bursts by one rule. A burst has 1 to 4 beats of 16 bytes, INCR, and never crosses a 64-byte boundary. Its address is the 16-byte-aligned address of its first beat. An array at byte address x with n bytes covers the beats from ``x & ~15`` to ``(x + n - 1) & ~15``, and it is split into bursts that end at each 64-byte boundary or at four beats, whichever comes first. Each array starts new bursts, so two arrays never share a beat or a burst.

Write beats carry strobes only for the destination bytes of the array. The data of byte k of a source array is written to byte k of the destination array, whatever the two offsets.

Read IDs
~~~~~~~~

Each controller issues read bursts with IDs 0, 1, 2 and so on to 15, then 0 again, across requests. An ID is issued again only after every beat of its previous burst has been received and passed to the write side. Up to 16 reads are outstanding. Responses of different IDs may return in any order and may interleave beat by beat, and responses of one ID return in order, as AXI4 requires. ``rlast`` is not checked against the beat count.

Writes
~~~~~~

Every write burst has ID 0. Up to 16 write bursts are outstanding from AW to B. W beats of later bursts may be issued ahead of their AW, as AXI4 allows, and a slave that needs the address first holds ``wready`` low. Write bursts are issued in address order within an array, arrays in order, and requests in order.

Ordering
~~~~~~~~

Within one controller, requests are executed in the order in which they were submitted, and completions are signalled in that order. The reads of a request may overlap the writes of the one before it, so the result of a request whose source overlaps the destination of an earlier request on the same controller is undefined, and so is the result of a request whose source overlaps its own destination. Requests on different controllers are not ordered at all.

Errors
~~~~~~

A read response or write response other than OKAY (``rresp`` or ``bresp`` not 0) sets the controller's read or write error bit in ``ERR``. Data received with an error response is written to the destination as received. The request completes normally, and its completion is signalled as usual.

Channels, queues and submission
-------------------------------

Channels
~~~~~~~~

Each channel n has an enable bit (``EN``), an event bit (``EVT``), a pending bit (``PEND``), a missed bit (``MISS``), a set map and a queue map (``CHMAP[n]``).

An event of channel n is a rising edge of ``evt[n]``, that is a cycle in which ``evt[n]`` is sampled high after a cycle in which it was sampled low. It is accepted only while ``EN[n]`` is 1. A chain from a completion, or a write of 1 to ``EVT_SET[n]``, also triggers channel n, whatever ``EN[n]``. A trigger sets ``EVT[n]``. If ``EVT[n]`` is already 1, the trigger is lost and ``MISS[n]`` is set instead. Triggers of one channel from several sources in one cycle count as one.

The prioritizer takes, each cycle, the lowest-numbered channel with ``EVT`` set and ``PEND`` clear whose queue is not full. That clears ``EVT[n]`` and sets ``PEND[n]``. ``PEND[n]`` is cleared at the read edge of the channel's set. A channel that is triggered again while it is pending therefore waits in ``EVT`` and is taken again after its set has been read, and it then reads the set as written back by the first request (see Forwarding).

Queues
~~~~~~

Each queue q holds up to 16 channel numbers in order, with a priority ``QPRI[q]`` (0 is the highest) and a controller mask ``QMASK[q]``. The channel taken by the prioritizer goes to queue ``CHMAP[n].queue``. If that queue is empty and the channel can be submitted at once, it passes straight to the processor, else it is written at the tail. The channel keeps the set number that ``CHMAP[n]`` names in the cycle in which the prioritizer takes it, so a later ``CHMAP`` write does not change the set of a queued or passing channel.

Submission
~~~~~~~~~~

A request can be submitted at a read edge (see Pipeline). Among the queues with a channel at the head (or a passing channel), the submission arbiter takes the one with the highest priority, ties to the lower queue number, that has a controller in its mask with a free read entry and a free write entry. The request goes to the lowest-numbered such controller of the mask. A controller has four read entries, each freed when the last read address of its request is issued, and eight write entries, each freed when the last write response of its request arrives. The arbiter takes both at the pick, so a request never reaches a full controller. If the set turns out to be null, both entries are returned two cycles after the pick and serve picks from the cycle after that.

A queue whose mask names no existing controller, or only full ones, waits. Requests of one queue that go to different controllers may complete in either order.

Pipeline
~~~~~~~~

Reads and writes of the parameter RAM share its single port. A read at edge t is written back at edge t+3. A read can start at an edge that is at least two edges after the previous read and is not a write edge, so back-to-back reads come every two cycles and the processor submits at most one request every two cycles.

For an event that finds its queue empty, the processor free and its controller idle, ``evt[n]`` is sampled high at edge 0, the set is read at edge 1, the request reaches the controller at edge 4, and ``arvalid`` is high after edge 5, so a slave with ``arready`` high samples it at edge 6. The latency is 6 cycles, and the bound is 7.

At a read edge the order of priority is a link read (see Set update), then a configuration access to the RAM, then a request.

Forwarding
~~~~~~~~~~

A read of a set whose write-back from the previous read is still pending returns the set as it will be written. The bench sees this as the rule above: every read of a set returns the result of every earlier request and configuration write to it.

Completion
----------

A request completes when the write response of its last burst arrives, or, with ``early`` set, when it is submitted. On completion the processor or controller applies the request's ``*_irq`` and ``*_chain`` bits (final or intermediate): ``IPR[code]`` is set, and channel ``code`` is triggered. Several completions in one cycle are all applied.

``irq_done[k]`` is 1 while ``IPR & IER[k]`` is not zero. ``irq_error`` is 1 while any bit of ``ERR``, ``MISS`` or ``NULL`` is 1. Both follow the registers one cycle later. When the last write response of a request is sampled at edge k (``bvalid`` high), ``IPR[code]`` is set at edge k+3 and ``irq_done`` follows after edge k+4, so an interrupt controller samples it at edge k+5. The chained channel is triggered at edge k+4, as by an event sampled at that edge. A write response with an error sampled at edge k sets ``ERR`` at edge k+3, and ``irq_error`` follows after edge k+4. For an early request whose event is sampled at edge 0 (see Pipeline), ``IPR[code]`` is set at edge 5, ``irq_done`` follows after edge 6 and the chained channel is triggered at edge 6.

Register map
------------

Registers are 32 bits wide at byte addresses. A read of an address that is not listed returns 0, and a write to it has no effect. Both get status done. Bits that the table does not name read 0, and writes to them have no effect. ``EVT_SET`` and ``EVT_CLR`` read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D440104
     - block identifier, bits 7:0 the number of controllers
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - bit 0 processor busy, bits 11:8 controller busy, one a controller
   * - 0x0010, 0x0014
     - ``EVT``
     - RO
     - 0
     - event bits of channels 31:0 and 63:32
   * - 0x0018, 0x001C
     - ``EVT_SET``
     - WO
     -
     - a 1 triggers the channel
   * - 0x0020, 0x0024
     - ``EVT_CLR``
     - WO
     -
     - a 1 clears the event bit
   * - 0x0028, 0x002C
     - ``EN``
     - RW
     - 0
     - event enables
   * - 0x0030, 0x0034
     - ``PEND``
     - RO
     - 0
     - pending bits
   * - 0x0038, 0x003C
     - ``MISS``
     - W1C
     - 0
     - missed events
   * - 0x0040
     - ``QPRI``
     - RW
     - 0x3210
     - priority of queue q in bits 4q+2 to 4q
   * - 0x0044
     - ``QMASK``
     - RW
     - 0x08040201
     - controller mask of queue q in bits 8q+3 to 8q
   * - 0x0048
     - ``QFILL``
     - RO
     - 0
     - fill level of queue q in bits 8q+4 to 8q
   * - 0x0050, 0x0054
     - ``IPR``
     - W1C
     - 0
     - interrupt pending bits
   * - 0x0060 + 8k, 0x0064 + 8k
     - ``IER[k]``
     - RW
     - 0
     - enables of ``irq_done[k]``, k = 0 to 3
   * - 0x0080
     - ``ERR``
     - W1C
     - 0
     - bit n read error of controller n, bit 8+n write error of controller n
   * - 0x0088, 0x008C
     - ``NULL``
     - W1C
     - 0
     - channels triggered on a null set
   * - 0x0100 + 4n
     - ``CHMAP[n]``
     - RW
     - n
     - bits 6:0 set number, bits 9:8 queue, n = 0 to 63
   * - 0x1000 + 32s + 4w
     - ``PSET[s][w]``
     - RW
     - none
     - word w of parameter set s, bits 32w+31 to 32w of the set

A write of ``PSET`` changes 32 bits of the set and a read returns them. The RAM is not cleared by reset.

A write to ``EN``, ``QPRI``, ``QMASK`` or ``IER`` takes effect for events and picks from the next cycle, and a write to ``CHMAP`` for channels that the prioritizer takes from the next cycle. A write of ``EVT_SET`` to a channel acts like any other trigger. A W1C write and a set of the same bit in one cycle leave the bit set. A ring write of a set while a request for the same set is in the processor is ordered with it at the read edges, and the outcome is as if the two had happened one after the other in that order.

Register ring
-------------

Frames
~~~~~~

A frame is 20 consecutive bytes with ``ring_in_frame`` set, and frames are separated by at least one byte with the frame bit clear. Each node passes every byte to its output one ``ring_clk`` cycle later, with the frame bit, changing only the bytes named below. A byte that arrives with the frame bit clear is passed as it is.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: bits 3:0 hop count, bit 4 taken, bits 7:6 command (0 read, 1 write, 2 and 3 no operation)
   * - 1, 2
     - address bits 7:0 and 15:8
   * - 3 to 6
     - write data, bits 7:0 first
   * - 7 to 14
     - idle bytes, passed unchanged
   * - 15
     - status, sent as 0 by the ring master
   * - 16 to 19
     - read data, bits 7:0 first

A node that receives a header with the taken bit clear and a hop count above 0 passes it with the hop count one lower. A node that receives a header with the taken bit clear and a hop count of 0 is the target. It passes the header with the taken bit set, executes the command, and writes the status into byte 15 and, for a read, the read data into bytes 16 to 19. Headers with the taken bit set pass unchanged. Every node other than the target passes bytes 15 to 19 unchanged.

.. list-table:: Status byte
   :header-rows: 1

   * - Value
     - Meaning
   * - 0x00
     - no node took the frame
   * - 0x01
     - done
   * - 0x02
     - busy, the access was not started, and the master repeats it
   * - 0x03
     - the core is in reset, the access was not started

A command of 2 or 3 gets status done and does nothing, also while the core is in reset or the node waits for the core after a ring reset. The core answers every access before byte 15 arrives, so busy is only seen after a ring reset (below) or while an access abandoned by a reset is still outstanding.

Resets
------

Both resets are synchronized inside the block, each to its own clock, and must stay low for their minimum length with both clocks running. The port is sampled by a two-flop synchronizer and then passes registered distribution stages, so a change of ``rst_n`` first sampled at ``clk`` edge k reaches the logic at edge k+4, and a change of ``ring_rst_n`` first sampled at ``ring_clk`` edge k reaches it at edge k+3. Outputs take their reset values at that edge after the port falls, and after the port rises the reset ends at that edge, which is the first edge at which the logic acts. Below, the first cycle after a reset is the cycle that ends at that edge.

At power-up ``ring_rst_n`` must be low for at least four ``ring_clk`` cycles before ``rst_n`` is released, so the two resets overlap by that much or the ring reset comes first. The core side of the bridge reads the ring side's request from the end of the core reset on, and that request is undefined until the ring reset has reached the ring logic. Likewise no frame may target the block at power-up before ``rst_n`` has been asserted, since until then the ring side reads an undefined core-ready flag.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 32 ``clk`` cycles
     - every core register: channels, queues, the processor, the controllers, completion and the registers, but not the parameter RAM or the FIFO contents
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - the ring node and its half of the bridge

The AXI fabric is reset together with ``rst_n``. From the edge at which the core reset ends, events are accepted and AXI handshakes start normally. From the edge at which the ring reset ends, a frame is accepted, and its access is answered busy until the node has seen the core ready for two cycles.

A core reset alone does not disturb the ring. A read or write that targets the block while the core is in reset, or whose access is under way when the core reset is asserted, gets status 0x03, and the access may or may not have taken place in the core. An access whose header reaches the node at one of the first three ``ring_clk`` edges after the core reset ends may still get status 0x03. A write that was accepted before the reset either takes place whole or not at all. Read data is returned with status done only if the core was ready from the request to the answer.

A ring reset alone does not disturb the core. An access that the core had already taken completes in the core, and its answer is discarded. If ``ring_in_frame`` is high in the last cycle of a ring reset, the rest of that frame is dropped: ``ring_out_frame`` stays low until ``ring_in_frame`` has been seen low. A frame that starts in the first cycle after a ring reset is taken normally.

Scan
----

There are 16 scan chains. Chains 0 to 14 hold the ``clk`` domain and chain 15 the ``ring_clk`` domain. With ``scan_en`` high every clock gate is open and each clock edge shifts every chain by one bit from ``scan_in[i]`` towards ``scan_out[i]``. The order of flip-flops in a chain and any inversion along it are given by the layout's chain list.
