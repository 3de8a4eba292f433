Clock tree and scan order
=========================

The first clock tree was built on the placement of run 4 with the scan chains stitched by location alone, in bands from south to north. After the tree the hold repair at FF left::

    g_queue[2].queue.entry_set[3]_reg/SI   required 571.5  actual 438.1  slack -133.4 ps   (RSZ-0064)
    hold endpoints 10,001, hold buffers 10,938, worst -133.4 ps, total -57,786 ps

The failing endpoints were scan inputs of flip-flops behind clock gates, fed by a neighbour in the chain on a free branch of the tree. The gated branches arrived up to 130 ps after the free ones, so nearly every step of a chain between branches broke hold, and the steps that repair could not mend were those where the gap exceeded what buffers on one short wire could add. The same run on an earlier placement had needed 17,795 hold buffers and 70% utilization, and its detailed route was stopped after 34 minutes of the first iteration with 31,361 markers, most on M2 and M3.

A second run kept the flip-flops of one clock gate together inside each band, with the groups ordered from west to east. Neighbours in a chain then share a branch, and only the steps from one group to the next see the skew between branches. Raising the global-route adjustments to 0.45 on M2 and 0.35 on M3, against the markers of the first detailed route, made this design overflow, and global routing was still in its 27th extra iteration when it was stopped. The adjustments stay at 0.25 on every layer, where global routing converged without overflow.

.. list-table::
   :header-rows: 1

   * - Figure after the tree
     - Scan by location
     - Scan by clock gate
   * - Hold endpoints before repair
     - 10,001
     - 3,237
   * - Hold buffers
     - 10,938
     - 11,294
   * - Worst hold slack at FF
     - -133.4 ps
     - +5.5 ps
   * - Worst setup slack at SS
     - +7.7 ps
     - -2.9 ps (one endpoint)
   * - Mean clock arrival at SS, ``clk``
     - 446.8 ps
     - 447.1 ps
   * - Farthest port register from the mean
     - 42.6 ps
     - 40.0 ps
   * - Worst clock-pin slew at SS
     - 67.7 ps
     - 66.9 ps (a FIFO macro's ``wclk``)

The buffer count did not fall, because most of the remaining buffers stand on the SRAM macro inputs, which need about 50 ps of hold at every corner, and on input ports whose minimum delay is 0. Those are expected by the plan's budget. Utilization after the tree is 70% (15,428 um2 with macros). Both runs use the typical-only SRAM views, so the slack figures on macro pins are estimates.

Global routing then decided against the second order. With chains by location it converged after 4 extra iterations with no overflow and 612,596 um of wire. With chains by clock gate it was still removing overflow after 19 extra iterations, because many gate groups spread across the whole width of a band, so the chain crossed each band several times. The chains are stitched by location again. The few scan steps that repair could not mend after the tree (-133 ps at worst) are left to the ECO stage, where a delay cell on each of those scan inputs can be placed by hand.

Order from the built tree
-------------------------

The chains are now ordered a second time inside the clock tree stage, once the tree is built (``flow/restitch.tcl``). The placement of these runs has a buffer on every input port (656) and was placed again from the committed constraints. Each figure below is from the tree stage's log and reports, with the scan wire measured as the Manhattan length between neighbours in the chain lists on the placed database.

Tree 3 kept the flip-flops of each leaf clock net together within its chain. Hold endpoints before repair fell to 3,267 and repair closed hold (+7.4 ps at FF), but the scan wire grew from 25,314 um to 112,355 um, since a leaf net's flip-flops lie along the whole band, and global routing was still removing overflow in its 29th extra iteration when it was stopped.

The ordering was then judged offline on the arrivals of tree 3 (each flip-flop's place, leaf net and arrival at SS and FF), against the location order. A step counts as a likely hold miss when it changes leaf net and the next clock arrives later or less than 3 ps earlier at FF; on the built tree this count came within 6% of the endpoints that repair found (9,450 against 10,001 for the location order). A walk that takes each next flip-flop from the next 64 of the location order, by wire plus 20 um for each picosecond of later clock at FF beyond 5 ps, kept the wire near the location order's and cut the steps to a clock more than 5 ps later from 1,751 to 355:

.. list-table::
   :header-rows: 1

   * - Order
     - Scan wire (um)
     - Likely hold misses
   * - location (stitching stage)
     - 25,316
     - 9,450
   * - leaf net groups (tree 3)
     - 111,892
     - 1,789
   * - leaf net groups inside stretches of 64
     - 62,423
     - 4,068
   * - walk, 64 ahead, 20 um a picosecond
     - 29,531
     - 9,574

Only the grouping removes many misses, and only at four times the wire. Tree 4 therefore takes the walk, which keeps the wire (30,479 um) and the steps to a much later clock few (380), and leaves the steps between nearly equal clocks to hold repair, which now may use the kit's delay cell HB4xp67 (28.6 ps at FF and a light load, against 11.0 ps for BUFx2, for 1.4 times its area). With BUFx2 alone repair had placed 7,202 buffers on the first 5,610 of 9,485 endpoints with -61.9 ps left, and was stopped.

.. list-table::
   :header-rows: 1

   * - Figure after the tree
     - Tree 1, location
     - Tree 4, walk and delay cells
   * - Hold endpoints before repair
     - 10,001
     - 9,485
   * - Hold cells
     - 10,938 BUFx2
     - 9,828 HB4xp67
   * - Worst hold slack at FF
     - -133.4 ps
     - +2.7 ps
   * - Worst setup slack at SS
     - +7.7 ps
     - +6.5 ps
   * - Farthest port register from the mean at SS
     - 42.6 ps
     - 50.1 ps
   * - Worst clock-pin slew at SS
     - 67.7 ps
     - 66.8 ps (a FIFO macro's ``wclk``)
   * - Utilization
     - 70%
     - 71% (15,556 um2 with macros)

Global routing of tree 4 converged after 5 extra iterations with no overflow and 635,004 um of wire (:doc:`route_second_pass`). All slack figures here rest on placement parasitics and the typical-only SRAM views, so they are estimates.
