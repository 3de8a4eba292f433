Parameter RAM rebank
====================

The parameter RAM holds 128 sets of 256 bits. The architecture placed it in two ``fakeram7_64x256`` macros of 64 sets each. The current memory release withdraws that shape, and the set-up script removes it from the kit's macro list at build time (``flow/withdrawn_macros.txt``), so the RAM is built from a listed shape.

Banks
-----

The RAM is four ``fakeram7_128x64`` macros, each behind an ``sram_128x64`` wrapper. Bank b holds bits 64b+63 to 64b of every set, so each bank holds a quarter of every set. All four banks share one address, one chip enable and one write enable, and a full set is read in one cycle at one address and written in one cycle. No select mux follows the read, and the four 64-bit outputs meet at the update register through the two-input forwarding mux only.

.. list-table::
   :header-rows: 1

   * - Item
     - Two 64x256 macros (withdrawn)
     - Four 128x64 macros
   * - Macro area
     - 3,112 um2
     - 1,445 um2
   * - Signal pins
     - 1,040
     - 552
   * - Clock to output, typical view
     - 218 ps
     - 218 ps

A read at edge t loads the update register at t+1 and the next-set register at t+2, and the set is written back to all four banks at t+3. That is 3 cycles from read to write-back, against the bound of 4. A read of a set whose write-back is still pending takes the next-set register through the forwarding mux. A link reload writes each bank's output straight back into the same bank, and a 32-bit configuration write is a read-modify-write of the whole set, since the banks have no write mask. The pipeline and its slot rules are specified in the Murex-DMA plan, section Request pipeline. The testbench measures the read to write-back distance at the banks' pins on every set access and reports it as ``FIGURE set_writeback_cycles``: 3 cycles in every bench run of sign-off run 13 on the closing layout, where the bench fails above 4.

Data FIFOs
----------

Each transfer controller's data FIFO of 64 rows of 128 bits is two ``fakeregfile_64x64`` macros, each holding 64 bits of every row. The macros have separate read and write clocks, and both are tied to the controller's ``clk``, so the FIFO runs on one clock and needs no crossing. Read ID k owns rows 4k to 4k+3. The eight macros stand in pairs just inside their masters' edges.

Results
-------

.. list-table::
   :header-rows: 1

   * - Result
     - Specification
     - Measured
     - Run
   * - Withdrawn shape in the final netlist
     - none
     - none: 4 ``fakeram7_128x64`` and 8 ``fakeregfile_64x64``, check passes
     - ``scripts/check_withdrawn`` on the final netlist of the closing layout (own checks)
   * - Event to request of an idle transfer controller
     - at most 7 cycles
     - 6 cycles
     - bench ``test=latency`` in sign-off run 13
   * - Submission interval, back-to-back requests to idle controllers
     - one request every 2 cycles
     - 2.000 cycles
     - bench ``test=latency`` in sign-off run 13

The forwarding and write-back rules of the four-bank pipeline were checked beforehand with the request pipeline model (Murex-DMA plan, section Models). Timing of the bank read path rests on the typical-only view of the macro with a 10% derate, so it is an estimate.
