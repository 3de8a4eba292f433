Murex-DMA design review
=======================

The plan was reviewed against the requirements by working concrete cases through it: budgets recomputed, area and pins against the floorplan, clocks, resets and the design's own hazards. The table keeps every fault found, with its failing case, the fix that the plan and the interface specification now carry, and the test or run that covers it. Bench runs are named by their ``+test=`` argument. Cases P1 to P3 come from a second reading of the plan, cases M1 to M3 from the models, and cases D1 to D4 from the reset and floorplan derivations. Cases L1 to L4 come from a reading of the second layout's run records, scripts and pictures, case L5 from the RTL comparison run again on the closing layout, case L6 from the two closing builds, case L7 from the first build of the kept-encoding netlist, and cases L8 to L12 from a clean build of release 1.0 on another machine of the same kind and the work on release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Reads were allowed on even edges only. An event sampled on an odd edge waited one cycle for a read slot and reached the fabric's sampling of ``arvalid`` after 8 cycles, and two simultaneous events to two idle controllers took 8 and 9, over the bound of 7.
     - serious
     - A read may start at any edge two or more edges after the previous read that is not a write edge, and an empty queue is bypassed in the cycle of the pick. A lone event takes 6 cycles.
     - bench run test=latency, a lone event to each idle controller on both edge parities, ``event_latency_cycles``
   * - R2
     - A configuration access to the parameter RAM waited for a cycle with no write-back pending. Under back-to-back submission a write-back is pending at every edge, so the access never ran and the ring master repeated it without end.
     - serious
     - A configuration access takes the next read edge after a link read and before any request, is forwarded, and writes three edges later. It waits at most two read edges.
     - bench run test=pset, ring reads and writes of sets under saturated submission with a bound on the answer time, and the request pipeline model
   * - R3
     - With two held requests per controller, each kept until its last write response, a controller accepted one request every (L+9)/8 cycles or worse and never had 16 reads in flight. Without a credit at the pick, a request could be sent to a full controller after its set had been written back.
     - serious
     - Four read entries freed at the last read address, eight write entries freed at the last write response, and both taken at the pick.
     - bench runs test=latency and test=workload (``submit_interval_cycles``, ``tc_beats_per_cycle``), an assertion that no request reaches a full controller, and the request pipeline model
   * - R4
     - The forwarding compare had no valid bit. After a link reload, a configuration write or an idle spell, a later read of the same set took the stale next-set register and wrote it back over the reload or the write.
     - serious
     - A forwarding register with a valid bit, loaded by each read except a link read and cleared at that read's write edge and by reset. A link read is never forwarded, and a link to the set itself reloads the set as stored.
     - bench run test=pset, re-trigger before write-back, link reload followed by a re-trigger, and a ring write followed by an event, on one set, and the request pipeline model
   * - R5
     - Clock gates opened only on busy or a write enable, so synchronously reset flip-flops behind them saw no edge during reset and kept a random value, for example ``arvalid`` high or an interrupt enable set.
     - serious
     - Every gate enable includes its domain's reset, and each idle decode comes from registers outside the group it gates.
     - gate-level simulation from random and all-ones start states, and the four-state reset simulation
   * - R6
     - A reset of one side of the ring bridge during a handshake let the core run an access already answered with reset status, let a late acknowledge complete the next access, or let cleared data be written.
     - serious
     - A tag returned with the acknowledge, held registers loaded only while idle, the ring node dropping its request and waiting for the acknowledge to fall after a core reset, and the core taking a request only after it has seen it low since its reset ended. The reset lengths follow from these rules.
     - bench runs test=core_reset, test=ring_reset and test=both_reset, in every phase of the handshake, at the minimum lengths, with an access in the first cycle after each reset
   * - R7
     - Registering ``arready``, ``awready`` or ``wready`` before use either sent a beat twice or halved the rate of the channel.
     - moderate
     - Each ready drives the load enable of its channel's output register, with a two-entry skid buffer behind it.
     - bench run test=random, checked beat by beat against the reference model
   * - R8
     - With five controllers the fifth never received work, and with three a queue map could name a controller that does not exist.
     - moderate
     - A controller mask of ``NUM_TC`` bits for each queue, and a queue whose mask names no existing controller waits.
     - bench run test=queues
   * - R9
     - A full queue held the lowest-numbered channel at the head of the prioritizer and blocked events for idle controllers.
     - moderate
     - The prioritizer skips every channel whose queue is full.
     - bench run test=queues, one queue full and an event for another
   * - R10
     - A core reset while the fabric was running left half-done bursts and outstanding responses that the next transfer took as its own.
     - moderate
     - ``rst_n`` is asserted together with the fabric's reset of the four AXI ports, and the bench resets its slave models with it.
     - bench run test=core_reset, in mid-traffic
   * - R11
     - Every FIFO macro pin is on its left edge on M4, so north pairs could face logic to their south only if turned by 90 degrees, which breaks pin access and the M4 supply connection.
     - moderate
     - North pairs stand back to back with the datapath beside them, and no macro is turned.
     - floorplan check in CI (macro orientation) and the layout picture
   * - R12
     - A target node could forward a header with hop count zero, and the next node executed the same command.
     - minor
     - A taken bit in the header.
     - bench run test=ring, with the block as target and as a passing node
   * - R13
     - The cell budget had no line for hold and repair buffers, about 1,800 to 4,600 on macro inputs alone, and the bank channel was sized without them.
     - minor
     - A budget line of 5,000 to 7,000 cells and a bank channel of about 15 um.
     - cell count at first synthesis and after placement
   * - R14
     - After a ring reset the core-ready synchronizer read 0 for two cycles, and the first access got a false reset status.
     - minor
     - The ring node answers busy until its core-ready synchronizer has run for two cycles.
     - bench run test=ring_reset, with an access right after the reset
   * - P1
     - A reset of one domain cleared the bridge's held address, data, tag and read-data registers while the other domain was still using them, so a write could land with cleared data or a read return zeros with status done.
     - serious
     - The held registers have no reset and load only while the handshake is idle, and the ring node checks core-ready again before it writes read data with status done.
     - bench runs test=core_reset and test=ring_reset, each reset in every phase of the handshake with a write and a read
   * - P2
     - Events on a null set took a read and a write entry of their controller at the pick, and nothing returned them, so after eight null events the controller's queue stopped for good.
     - serious
     - The processor returns both entries of a null set two cycles after the pick.
     - bench run test=queues, more than eight null events on one controller followed by a normal request, and the request pipeline model
   * - P3
     - A ring reset released in the middle of a frame let the node pass the rest of the frame, and the next node took those bytes as a new frame.
     - moderate
     - If ``ring_in_frame`` was high in the last cycle of the ring reset, ``ring_out_frame`` stays low and the input is ignored until ``ring_in_frame`` has been low.
     - bench run test=ring_reset, a ring reset released in each byte of a frame, followed by a frame in the first cycle after the gap
   * - M1
     - With the forwarding valid bit cleared at every write edge, a ring read of set 1 at edge t-2, a request of set 0 at t and a ring read of set 0 at t+2 were run. The write edge of the first read cleared the bit at t+1, and the second ring read returned set 0 as it was before the request.
     - serious
     - The valid bit is cleared only at the write edge of the read that loaded it.
     - request pipeline model. Bench run test=pset covers back-to-back requests on one set. The bench cannot place a ring access at a chosen edge, so the ring read two edges after a request rests on the model alone
   * - M2
     - With the link read loading the forwarding register, a request exhausted set 0, which links to set 1, and a ring read of set 1 two edges after the link read returned the null set from the next-set register instead of set 1.
     - serious
     - A link read neither compares nor loads the forwarding register.
     - request pipeline model, and bench run test=pset with a link reload followed by a re-trigger, for a link to another set and to the set itself
   * - M3
     - With a read ID freed when its last beat arrived, ID 0 was issued again while its single row was unread, and the new beat overwrote row 0.
     - serious
     - An ID is freed when the write side reads the row that carries its last flag.
     - FIFO model, and bench run test=random, with responses out of order and beat-interleaved between IDs and random ``wready``
   * - D1
     - The interface specification let events, AXI handshakes and ring frames start at the first edge after a reset port rises, but the synchronizer and the distribution stage keep the logic in reset for three more edges, so the first bytes of a frame that starts at once are lost.
     - moderate
     - The interface specification states that the logic leaves reset at the third edge after the edge that first samples the port high, and counts the first cycle after a reset from there.
     - bench runs test=core_reset and test=ring_reset, with an access in the first cycle after the reset ends
   * - D2
     - ``rst_n`` is synchronous inside the block, so after ``rst_n`` falls the AXI valid outputs can stay high for three edges while the fabric is already in reset.
     - minor
     - The interface specification states that every valid and ready output is 0 from the third edge after the edge that first samples the port low. The fabric is in reset then and samples nothing, so AXI is not broken.
     - bench run test=core_reset, checking the outputs from that edge, and the four-state reset simulation
   * - D3
     - Master 2 has 410 pins on a 45 um span of the east edge, and M6 alone at every second track holds 352 there.
     - moderate
     - East pins alternate M6 and M4, and an M4 pin that a FIFO macro shadows moves to M6, so the span holds about 590.
     - pin check in CI (pin sides and count per edge), and global routing overflow in the flow
   * - D4
     - A stacked east FIFO pair needs 57 um of edge and about 60 um with halos, so two of them fit only in a core higher than about 120 um, which at 56% needs more than about 7,900 um2 of synthesized cells, and the outline is fixed at RTL freeze.
     - moderate
     - The east pairs stand side by side with a 5.4 um channel for the outer macro's pins, which fits at any core height.
     - floorplan check in CI (macro placement and keep-outs) on the frozen outline
   * - L1
     - Hold was mended by volume: the tree of the second layout needed 9,828 delay cells, 12% of the placed cells, with a mean ``clk`` insertion of 446 ps at SS after the tree and 106 ps between the earliest and latest register, because the tree builder hung a tree below each of 323 clock gates and delayed the rest to the deepest.
     - serious
     - The plan's clock structure: gates copied by region and sized by load, every register two cells below the tree's leaves, and hold margins from the measured difference between the flow's estimates and the routed slack.
     - the clock structure record (attempts A to G and F2, F3 after the tree) and route 3 (288.8 ps insertion and 70.6 ps skew at SS, 3,744 hold cells, 71,284 placed cells)
   * - L2
     - Each ``scan_out`` port was connected to the net of its chain's last flip-flop, which also feeds logic, so sign-off's port buffer item failed.
     - moderate
     - Stitching ends each chain on a ``BUFx2`` of its own beside its ``scan_out`` pin, placed and legalized with the rest, and the walk after the tree keeps it.
     - sign-off run 5 on route 3 (port buffers pass), and the scan flush of the own checks
   * - L3
     - The routing ECO stage reached over a million router markers in the first iteration of its detailed route, twice, with the cause not found.
     - moderate
     - Two causes: extraction inside the ECO session rewrites every wire, and the router reads them back with pins it cannot reach (50,507 markers where 18 stood without it); and a detailed route of a routed database costs the memory of a full route. The stage now reads the parasitics that the finishing stage wrote, holds every unchanged net as fixed metal, routes the changed nets strip by strip in sessions of their own, and frees only the nets of a strip's markers for a rerouting session.
     - the routing ECO record: 250 cells and 499 nets on the second route's layout (FF hold -3.22 to +9.96 ps, largest session 10.0 GB), and 209 cells and 418 nets on the closing layout (FF hold +4.01 to +5.00 ps, setup unchanged, largest session 7.8 GB), 0 router markers at the end of each strip; no sign-off run of an ECO layout
   * - L4
     - Hold at FF closed at +0.25 ps only after a hold ECO chosen from the previous sign-off run's reports, so ``make signoff`` always ran sign-off twice.
     - moderate
     - The flow repairs hold with margins measured on the previous layout (4 ps after the tree, 5 ps after global routing), and the finishing stage mends what routing takes beyond that on its own extracted parasitics, by slower Vt twins of the same footprint and metal, to 4 ps. ``make signoff`` runs the hold ECO and a second whole run only if the first run on the flow's own layout misses hold (``scripts/hold_missed.py``).
     - the finishing stage of the closing build of commit 0266d9f (113 cells taken to a slower twin, hold at FF +4.00 ps after on the flow's parasitics), and sign-off run 13 on that layout, which met hold at every corner at its first run (+3.9 ps at FF), so ``make signoff`` ran no hold ECO
   * - L5
     - Sign-off's ``rtl`` check found no partner for about 410 RTL registers on some databases of one synthesized netlist, and the fault was put down to the check. The synthesized netlist held 96 flip-flops with generated names: Yosys had merged RTL registers into the read ports of small arrays, and the memory mapper rebuilt them under new names.
     - moderate
     - Synthesis keeps registers out of memory read ports (``-nordff``), so every register keeps its RTL name. The netlist lost 96 flip-flops and 3,244 cells. Run 10's failure lay behind the one state machine that synthesis recoded (the ring bridge's ``core_state``, to one-hot), whose flip-flops then had no RTL bit names; synthesis now keeps every state encoding (``-nofsm``, commit 0a5a3f8).
     - ``rtl`` on the floorplan and placed databases of the new netlist passes (the RTL comparison record). On the layout of commit 61e617e it passed in sign-off runs 9 and 11 and failed in run 10 on 87 ring bridge registers behind the recoded state machine. With the kept encoding it passed in sign-off runs 12, 13 and 14 (14,550 registers proved). The failure with 362 RTL registers without a partner on the development layout of commit d03527b, most of them registers that synthesis merged across units, was not seen again and its cause is not found
   * - L6
     - Two clean builds of the same scripts gave detailed routes that differ, so the released views of one build differed from those of the next by up to 36 ps on a clock-to-output arc and sign-off's ``rebuilt`` check failed. The tree stage numbered the SRAM macro clock nets in the order of the macros' database handles, which changed between builds, and the router takes nets in the order of their names.
     - moderate
     - The tree stage takes the macros in the order of their names (commit f5bd917), and the views are released from the layout of a first build of the closing scripts (commit 0266d9f). The placement stage's ``optimize_mirroring`` also follows the nets' addresses: the two builds' placements differed in one flip-flop's orientation, which the tree stage's own call put back, so the final layouts were equal. Dropping both calls is open, since it needs a build that releases views of its own.
     - sign-off run 9 (``rebuilt`` failed), the two builds of the closing scripts, whose final DEF, netlist and Liberty models were byte for byte equal, and sign-off runs 13 and 14, whose ``rebuilt`` check found the released views equal to the clean build's (``runs/signoff_run13.rst``)
   * - L7
     - On the first layout of the kept-encoding netlist a placement repair buffer (``BUFx5``) drove 55 loads over about 25 um, and ten of them saw up to 322.2 ps at SS against Liberty's 320 ps, so sign-off's ``electrical`` check failed. The flow repairs slew at placement and global routing on estimated wires only.
     - moderate
     - The finishing stage takes the driver of each net whose loads break max_transition on its extracted parasitics to its faster Vt twin of the same footprint and metal, where hold keeps 4 ps (``flow/slew_vt.tcl``, commit e0d18af).
     - the ``electrical`` check on the first layout (failed on 10 pins) and in sign-off runs 12 to 14 (passed; worst load 311.1 ps on the flow's parasitics after the swap) (``runs/signoff_run13.rst``)
   * - L8
     - A clean build of release 1.0 on another machine of the same kind did not repeat it: its tree-stage database differed from the release builds', its detailed route took 8 iterations against 7, and sign-off's ``rebuilt`` check failed on all three models. ``optimize_mirroring``, in the placement and tree stages, orders its work by the nets' addresses in memory; two tree-stage runs on one placement database gave equal databases after every step up to it and different ones after it.
     - serious
     - Both calls are replaced by the flow's own mirroring in the order of the cells' names (``flow/mirror.tcl``), which also runs after the route stage's legalisation, since that resets every orientation. The tree stage sizes drivers in the order of their names. The GDS is written without record dates, the SPEF files with a fixed date line and the pictures without time chunks (commit c7b07dc). Each stage was run twice on one input database at its pinned thread count, and the two builds of the release commit compare every stage's output (the plan, section Repeatable build). Open: the route stage's databases still differ between runs in the order of their pin-access records, with the layout equal.
     - the release 1.1 record (``runs/release_1_1.rst``): the placement and tree stages twice on one input each, equal byte for byte; builds A and C of commit c7b07dc, equal at every stage but ``grt.odb``, ``route.odb`` and ``final.odb``; the route stage's first steps run twice more on one input, which differed in the same records
   * - L9
     - The clock-pin slew had no margin: 59.7 ps at TT in release 1.0's sign-off runs and 62.29 ps in the clean build above, against 60 ps, on the registers of one ``BUFx6f`` leaf of 23 loads. The leaves were sized by load alone, a group of fewer than eight sinks was kept whole however spread, and the flow judged the slew only at SS on the tree stage's estimate, which routing exceeded by 11 to 14 ps.
     - serious
     - A leaf target of 54 ps at TT (the plan, section Clock structure): regions of at most 14 loads over 18 um, sparse groups split beyond 28 um, larger leaf buffers and gates, and ``flow/clock_slew.tcl``, which measures every clock pin at TT and stops the flow after the tree (44 ps on the estimate) and after routing and finishing (54 ps extracted). On the 1.0 layout it read 59.7 ps, sign-off's figure and pin, and failed.
     - the release 1.1 record: the clock report before and after, the flow's slew reports after the tree, routing and finishing, and sign-off's ``clocks`` check in the recorded and release runs of the clean build
   * - L10
     - The layout had no spare cells, so a functional fix after tape-out would need new base layers.
     - moderate
     - 53 spare groups of 13 kinds with a tie each, placed per unit after global placement (the plan, section Spare cells); ``scripts/spare_cells.tcl`` lists and checks them, and the census, Vt mix, floorplan and scan checks count them apart.
     - ``make spare-cells`` in the own checks, and sign-off's ``structure``, ``equiv``, ``rtl`` and ``gatesim`` checks with the spares in, on a tree-stage database and in the clean build's runs
   * - L11
     - Sign-off's DRC deck checks 51 of the die's 252 windows in each run, and the records did not say how much of the release layout the deck had seen.
     - moderate
     - Further drc-only runs with other seeds on the release layout; the union of their clean draws is stated in the README and the release note.
     - the release 1.1 record, section DRC windows
   * - L12
     - Hold cells exceeded the plan's 3,500 (3,765 on release 1.0).
     - minor
     - The plan says what limits the count: over half of the hold cells stand on scan steps, where a chain goes from a register to one whose clock arrives later, and the global route stage adds most of those.
     - ``scripts/hold_cells.tcl`` on the tree-stage and global-route databases of releases 1.0 and 1.1 (the release 1.1 record)

Bench runs named above
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - test=latency
     - R1
   * - test=latency
     - R3
   * - test=workload
     - R3
   * - test=pset
     - R2
   * - test=pset
     - R4, M1, M2
   * - test=queues
     - P2
   * - test=random
     - R7
   * - test=queues
     - R8
   * - test=queues
     - R9
   * - test=ring
     - R12
   * - test=core_reset
     - R6, R10, P1, D1, D2
   * - test=ring_reset
     - R6, R14, P1, D1
   * - test=both_reset
     - R6
   * - test=ring_reset
     - P3
   * - test=random
     - M3
