Routing ECO
===========

The ECO stage (``make eco``, ``flow/eco.tcl``) repairs timing on a routed layout with the parasitics of that layout, routes again only the nets that the repair changed, and writes ``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` in a folder of its own. The committed stage never got through its first detailed-route iteration (:doc:`signoff_run2`). This record gives the cause, the fix and the first run of the stage to a finished layout.

Layout
------

The stage ran on the layout copy in ``build/eco_dev/layout`` as ``make eco FLOW_DIR=build/eco_dev/mk LAYOUT_DIR=build/eco_dev/layout``, with 4 threads and every process held to 12 GiB of address space. That copy was meant to be the routed layout of sign-off run 8, but it is not. Its ``final.odb`` has the MD5 sum of ``build/flow_route2/final.odb``, the layout of :doc:`route_second_pass` that sign-off run 2 judged and on which the committed stage failed. It holds 83,160 instances other than fill and 79,415 nets, where run 8's layout (``flow/eco_vt`` of the clean build) holds 75,345 and 72,578, and it has none of the five RVT cells that run 8's hold ECO placed. Its ``final.spef`` was extracted from that database with the kit's rules in a session of its own. The ECO was not run on run 8's layout.

Cause
-----

The committed stage extracted parasitics in its own session, repaired, destroyed the wires of the changed nets and ran ``detailed_route`` on the whole block. Both of its attempts on this layout were stopped in the first iteration (``build/flow_route2/logs/eco.log``, lines 468 and 469, with 535 nets to route, and ``build/eco_try/eco.log``, lines 450 and 451, with 501)::

        Completing 30% with 1047470 violations.
        elapsed time = 00:14:30, memory = 30408.04 (MB).

        Completing 30% with 1048431 violations.
        elapsed time = 00:08:26, memory = 31161.57 (MB).

The experiments in ``build/eco_dev`` (each run alone under a 12 GB watchdog, listed with its status, time and peak memory in ``runs.txt``) show two causes.

Extraction in the session breaks the wires. ``extract_parasitics`` rewrites every wire of the database, and the router reads them back with pins that it cannot reach. Experiments e7c and e7x ran the same script on the unchanged layout with one test buffer, holding every net as fixed metal except the 2,770 nets of one window, and e7x extracted parasitics first. The first iteration of e7c ended with 18 markers (``e7c.log``, line 228). That of e7x ended with 50,507 (``e7x.log``, line 259) and 372 lines such as this one (line 265), on nets that the edit did not touch::

    Error: _034037_ 2 pin not visited #guides = 7

A routed database costs the memory of a full route. The router reads every net back, and its first iteration visits the whole die. With nothing to route (e2) it held 11.2 GB a tenth of the way through that iteration and passed 12 GB after 843 s (``e2.log``, lines 252 and 253). One test buffer and its two nets (e4a) passed 12 GB after 744 s. Holding every signal net as special wiring, which the router takes for fixed metal, was not enough while the clock nets stayed regular (e5, past 12 GB after 262 s). With every net held, clock nets too, the two nets routed clean in 25 s at 4.4 GB (e6b). The 499 nets of the repair, with everything else held (e6f), had 85 markers and 10.3 GB at 30% of the first iteration (``e6f.log``, lines 211 and 212) and passed 12 GB after 272 s, while 66 of them in one window (e6g) routed clean in 272 s at 5.9 GB.

Holding every net brought a third fault. The router crashed as it wrote the access points back (e6, ``Signal 11`` in ``odb::dbITerm::setAccessPoint`` called from ``drt::io::Writer::updateDbAccessPoints``, ``e6.log``, lines 393 to 397), and the same run was clean once the access-point catalog had been cleared before routing (e6b). ``DRT-1231``, the pin without an access point that such ECOs are known for, appears in none of the logs.

Fix
---

The stage now reads the parasitics that the finishing stage wrote (``final.spef``), or those of a sign-off run named in ``SIGNOFF_PARASITICS``, and extracts only after it has written its layout. It runs as ten OpenROAD sessions, each with its own log in the ``logs`` folder beside the ECO folder.

#. Repair. ``repair_design``, ``repair_timing`` for setup and then for hold with a 10 ps margin and the HB delay cells, and ``detailed_placement`` with every unchanged cell locked. The wires of every net whose pins or cells changed are destroyed, ``global_route -end_incremental`` gives those nets guides, and the access points of every pin are built once.
#. Route, once for each of four vertical strips. Every net with a wire is held as special wiring, the changed nets whose pins centre in the strip are routed for 8 iterations, and the held nets get their wires back.
#. Reroute, for a strip that left markers. The nets named in its markers are freed from the held wiring and routed with the router's 64 iterations, so that a held wire over the pin of a new cell can move.
#. Finish. Fill, ``global_connect``, ``check_placement``, ``check_antennas``, the layout files, then extraction, timing at SS and FF and the GDS.

The reroutes of strips 1 and 2 also freed every net with metal within a micron of a marker. On strip 3 that freed 66 nets and took the strip from 1 marker to 46 (15 and 27 of metal spacing on M1 and M2, 3 on M4 and a short), which stayed through four iterations until the session ran out of memory at 12.3 GB::

    [INFO DRT-0199]   Number of violations = 46.
    Viol/Layer          M1     M2     M4
    Metal Spacing       15     27      3
    Short                0      1      0

Freeing only the two nets of the marker cleared it in the 17th iteration, in 172 s at 7.1 GB, and the stage keeps that rule.

Run
---

The repair added 250 cells (249 hold cells and one buffer for a slew miss) and found no setup violation, and 499 nets lost their wires. Every changed net was routed, and each strip ended with no router marker.

.. list-table::
   :header-rows: 1

   * - Session
     - Nets routed, freed
     - Markers after each reported iteration
     - Time
     - Peak memory
   * - repair
     - 250 cells, 499 nets unwired
     -
     - 666 s
     - 3.9 GB
   * - route 1
     - 124, 0
     - 104, 2, 1, 1, 1
     - 286 s
     - 8.3 GB
   * - reroute 1
     - 0, 63
     - 1 through the 21st, 0 after the 23rd
     - 409 s
     - 7.4 GB
   * - route 2
     - 154, 0
     - 77, 4, 3, 1, 1, 1
     - 405 s
     - 10.0 GB
   * - reroute 2
     - 0, 59
     - 1 through the 21st, 0 after the 23rd
     - 545 s
     - 8.8 GB
   * - route 3
     - 114, 0
     - 101, 12, 7, 1, 1, 1
     - 403 s
     - 9.6 GB
   * - reroute 3, nets within a micron freed
     - 0, 66
     - 46, 46, 46, 46, then out of memory
     - 666 s
     - 12.3 GB
   * - reroute 3
     - 0, 2
     - 1 through the 16th, 0 after the 17th
     - 172 s
     - 7.1 GB
   * - route 4
     - 107, 0
     - 61, 7, 1, 0
     - 258 s
     - 8.1 GB
   * - reroute 4
     - not needed
     -
     - 0.1 s
     -
   * - finish
     - 203,092 fill cells
     -
     - 151 s
     - 3.0 GB

The sessions that made the layout took 3,295 s in all, and the largest of them 10.0 GB. The timing below is the stage's own, on the kit's extraction rules at both corners (``reports/eco_before.rpt`` and ``reports/eco_after.rpt``), in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed stage
     - Before this ECO
     - After this ECO
   * - Cells added, nets routed again
     - 267 and 535 (with 17 output buffers), then 250 and 501
     -
     - 250 and 499
   * - Router markers
     - 1,047,470 and 1,048,431 at 30% of the first iteration, both stopped
     - 0 (route 2)
     - 0 at the end of each strip
   * - Largest session
     - 30.4 and 31.2 GB when stopped
     -
     - 10.0 GB
   * - Setup at SS, worst and TNS
     -
     - +9.78, 0
     - +9.69, 0
   * - Hold at SS, worst and TNS
     -
     - +5.36, 0
     - +22.97, 0
   * - Setup at FF, worst and TNS
     -
     - +249.05, 0
     - +248.99, 0
   * - Hold at FF, worst and TNS
     -
     - -3.22, -5.90
     - +9.96, 0
   * - Antennas, placement
     -
     -
     - 0 net and 0 pin violations, legal

On the closing layout
---------------------

The stage ran again on the closing layout (the flow's layout of the ``make signoff`` of commit 61e617e) as ``make eco FLOW_DIR=build/eco_dev LAYOUT_DIR=<closing layout> ECO_THREADS=4 ECO_HOLD_MARGIN=5``, under ``nice`` beside sign-off runs, with the RVT timing views that the finishing stage's swaps need (commit f5bd917). That layout misses nothing, so the hold margin was set just above the flow's own 4 ps to give the stage work of the size above. On the layout of the first closing build, at the default 10 ps, the repair found 3,292 endpoints and put in 726 hold buffers, which with the cells that legalization moved came to 3,248 changed cells and 6,488 nets, and that run was stopped after its repair session.

.. list-table::
   :header-rows: 1

   * - Session
     - Nets routed, freed
     - Markers after each reported iteration
     - Time
     - Peak memory
   * - repair
     - 207 endpoints under 5 ps at FF, 209 hold buffers, 418 nets unwired
     -
     - 964 s
     - 3.9 GB
   * - route 1
     - 122, 0
     - 61, 8, 6, 1, 1, 1
     - 441 s
     - 7.8 GB
   * - reroute 1
     - 0, 2
     - 1 in each of the first nine reported iterations, then 0
     - 1,009 s
     - 6.9 GB
   * - route 2
     - 88, 0
     - 32, 8, 7, 0
     - 874 s
     - 7.8 GB
   * - route 3
     - 112, 0
     - 17, 0
     - 450 s
     - 7.6 GB
   * - route 4
     - 96, 0
     - 28, 7, 3, 0
     - 362 s
     - 7.3 GB
   * - reroutes 2 to 4
     - not needed
     -
     - 0.2 s each
     -
   * - finish
     - 242,001 fill cells
     -
     - 290 s
     - 3.0 GB

Its first finishing session stopped at the fill (``[ERROR DPL-0050] No fillers found for RVTN``), because the RVT cells of the hold swaps need RVT fillers beside them. The fill now includes the RVT fillers, and the finishing session ran again on the routed database.

The routing sessions took 3,136 s and the whole stage 4,390 s, with 7.8 GB in the largest session. Timing is the stage's own, on the kit's extraction rules, in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before this ECO
     - After this ECO
   * - Cells added, nets routed again
     -
     - 209 and 418
   * - Router markers
     - 0 (closing layout)
     - 0 at the end of each strip
   * - Setup at SS, worst and TNS
     - +11.11, 0
     - +11.11, 0
   * - Hold at SS, worst and TNS
     - +13.82, 0
     - +13.83, 0
   * - Hold at FF, worst and TNS
     - +4.01, 0
     - +5.00, 0
   * - Antennas
     -
     - 0 net and 0 pin violations

No sign-off run judged this layout.

Sign-off
--------

No sign-off run judged the ECO's layout. Sign-off's routing, DRC and LVS checks of its GDS have not been run.

What was not done
-----------------

- The ECO did not run on the routed layout of sign-off run 8. It ran on that of route 2 and on the closing layout.
- ``make eco`` did not run in one call. It stopped when reroute 3 ran out of memory, and after the fix above the last four sessions (reroute 3, route 4, reroute 4, finish) were run by hand with the commands that ``make -n eco`` prints, on the database that route 3 had written. Reroutes 1 and 2 ran with the rule of freeing every net within a micron, which the stage no longer has, so a run of the committed stage from the start will free fewer nets there.
- The router's own check of the whole routed block was not run, since it reached 49 GB in the finishing stage of :doc:`route_first_pass`. The markers above are those of each session's routed area, and sign-off's routing check stands for the whole block.
- The stage no longer gives output ports that share their net with logic a buffer of their own, since the flow now buffers every scan output at stitching. Route 2's layout predates that, so its 16 scan outputs stay without a buffer, as in sign-off run 2.
- The parasitics of a sign-off run (``SIGNOFF_PARASITICS``) were not tried.
