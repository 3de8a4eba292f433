RTL comparison: registers merged into memory read ports
=======================================================

Sign-off's ``rtl`` check compares each register of the layout's netlist with its partner in the RTL. From the first layout on it failed on some databases and passed on others of one synthesized netlist (``runs/clock_structure.rst``), and it stood in ``signoff/pending`` as a tool fault. Run again with signoff 1.6d on the layout of sign-off run 8 (``--only rtl``, 4 cores, 444 s), it still failed::

    outputs    12 of 1070 outputs differ from the RTL: m0_axi_bready, m0_axi_rready, ...
    registers  12603 of 14299 registers' next states differ from the RTL: arbiter.read_credits[0], ...
    macros     120 of 1448 macro inputs differ from the RTL: ram.g_bank[3].sram.macro/addr_in[0], ...
    note: 410 registers of the RTL have no partner: g_tc[1].controller.fifo.read_row[0], ...
    note: 459 registers of the final netlist have no partner: _103975_, _103976_, _103985_, ...

Cause
-----

The netlist registers without a partner have generated names. The synthesized netlist of commit 85eed34 held 96 flip-flops named only by a number, all in the controllers' read and write engines (``_103975_`` is clocked by ``g_tc[0].controller.fifo.clk``). Read back after the register naming step of synthesis, each such flip-flop drives a wire such as ``$\g_tc[2].controller.reader.beat_count$rdreg[0]$q[2]``: Yosys's ``memory_dff`` pass had merged an RTL register into the read port of a small array, and the memory mapper later rebuilt it as a new flip-flop with a generated name. The register loses its RTL name, so the check finds no partner for it and judges the registers that read it as different. Which databases failed depended on whether buffering kept the RTL name on a nearby wire.

Fix
---

Synthesis now runs its coarse step with ``-nordff``, which keeps registers out of memory read ports (``flow/synth.tcl``). The arrays are still mapped to flip-flops, and every register keeps its RTL name.

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - commit 85eed34
     - commit 17882cd
   * - flip-flops with a generated name
     - 96
     - 0
   * - flip-flops
     - 14,634
     - 14,538
   * - cells, area
     - 63,190, 9,028 um²
     - 59,946, 8,805 um²
   * - ``rtl`` on the floorplan database
     - not run
     - pass (129 s)
   * - ``rtl`` on the placed database
     - fail (route 2 and route 3)
     - pass (138 s)

The merged read registers had also cost logic: the netlist without them has 3,244 fewer cells. The pending row was taken out of ``signoff/pending``. The whole sign-off runs of the new layout are recorded in ``runs/signoff_run9.rst``.

RTL comparison: a recoded state machine
---------------------------------------

Sign-off run 10 failed ``rtl`` on the closing layout of commit 61e617e, on which runs 9 and 11 passed it (``runs/signoff_run9.rst``). Its check folder holds a second reading of the RTL, ``read_slang-optimised``, made 43 minutes after the first, whose script runs the coarse synthesis passes (``synth -run coarse:fine``, ``opt -full``) where the first reading only elaborates. The passing runs have no such folder. In that second reading the RTL had 14,552 registers against 14,551 in the first, and the one netlist register without a partner was ``bridge.core_state[2]_reg``. The 87 registers that differed all lie behind it in the ring bridge.

Synthesis had recoded one state machine, the ring bridge's ``core_state`` (three states in two binary bits in the RTL), into three one-hot bits (the synthesis log of the closing build: ``Recoding FSM `$fsm$\core_state$11265' ... using `auto' encoding``). No other state register was recoded. The flip-flops of that machine then kept no RTL bit name, and the check had to find their relation to the RTL's bits itself, which it did in two runs of three. Synthesis now keeps every state machine's RTL encoding (``synth -nofsm`` in ``flow/synth.tcl``, commit 0a5a3f8), so that each state bit keeps its name: ``bridge.core_state[0]_reg`` and ``bridge.core_state[1]_reg``.

.. list-table::
   :header-rows: 1

   * - Synthesized netlist
     - commit 61e617e
     - commit 0a5a3f8
   * - recoded state machines
     - 1 (``bridge.core_state``, 3 one-hot bits)
     - 0
   * - cells, area
     - 59,946, 8,805 um²
     - 59,561, 8,781 um²
   * - ``rtl`` on the floorplan database (``--only rtl``, 2 cores)
     - not run
     - pass, 14,542 of 14,542 RTL registers and 14,530 netlist registers, 261 s
