New unit order and the first routed layouts
===========================================

The runs below were made on work in progress that commit 6b1fcb3 landed, on top of commit d3005ea.

The second round of global routes ended with the overflow over the replay stacks and in the middle band from 325 to 480 um, carried mainly by the replay SRAM words and by the received flit, which crossed the transmit region on its way from the deskew unit to the response side.
Region boundaries only moved that overflow between columns, so we changed the order of the units.

Change
------

* SRAM band, west to east: the west group as before, the macro-free gap over the tracker, the response group, and the replay stacks at the east end.
* Middle band, west to east: request side, tracker, deskew, response side, transmitter.
  The flit goes straight from the deskew unit into the response side, the transmitter lies under the replay stacks, and the tracker lookup from the response side crosses only the deskew region.
* The deskew control stays near the middle of the lane band, at 235 to 295 um, since it answers all eight lane FIFOs in one cycle.

The reorder alone (trial run, same scripts otherwise) gave the numbers below against the record of the first global routes.

.. list-table:: Reorder alone, slow corner
   :header-rows: 1

   * - run
     - ``core_clk`` WNS placed
     - overflow at the global route
     - ``core_clk`` WNS at the global route
   * - old order, run 5 of the first global routes (reproduced today)
     - -38.5 ps
     - 149 gcells
     - -145.8 ps
   * - new order
     - +29.7 ps
     - 42 gcells
     - -117.1 ps

Runs that followed
------------------

Each row adds one change to the row above, unless it says otherwise.
Overflow is given for the first global route and for the one after repair.

.. list-table::
   :header-rows: 1

   * - change
     - overflow (gcells)
     - result
   * - repair of setup and hold on global-route parasitics, then an incremental route of the changed nets
     - 42, 206
     - ``core_clk`` +8.6 ps; the incremental route left five times the overflow
   * - the same repair, then a second full global route
     - 42, 67
     - adopted; every clock met at the global route but ``rx_clk5`` (-0.4 ps)
   * - host request pins over the request side only
     - 26, 40
     - adopted; 256 request nets no longer run east to west through the SRAM channels
   * - configuration registers and synchronizers held to the request side
     - 20, 35
     - adopted; 299 of their 302 cells had drifted into the west SRAM channels
   * - routability-driven global placement
     - 21, 42
     - not adopted
   * - clock tree leaf clusters of 40 registers within 24 um
     - 10, 11
     - adopted
   * - root clock muxes moved next to their functional clock pins
     - 31, 36
     - adopted; ``emu_clk`` insertion 497 to 528 ps fell to 312 to 356 ps at the tree, ``tx_clk`` to 228 to 259 ps
   * - M6 and M7 keep 10 % of their tracks in place of 15 %
     - 6, 4
     - adopted
   * - a partial blockage at 50 % over the west end of the response side
     - 14, 16
     - not adopted; the overflow moved to the blockage's east edge at 324.9 um
   * - 100 rounds against overflow in place of 50
     - 5, 5
     - no gain, not adopted
   * - M4 and M5 keep 10 %, M2 and M3 keep 20 %
     - 3, 2
     - adopted
   * - tracker region from 120 um in place of 75 um, transmit region split under the replay stacks
     - 6, 8
     - not adopted; the tracker region ran at 79.5 %

The overflow that is left sits in single gcells, one track over the reserve in each, mostly on the M5 strap columns where the flit fans out into the response side (314 and 325 um).
The detailed router clears it (no marker after routing), so the route stage no longer waits for a route without overflow; the final stage reports the overflow and the route check holds it to the pending list.

First detailed routes
---------------------

The first detailed route stopped at once: the router found no access point for any of the 3,664 SRAM pins (the first it named was ``wd_in[23]`` of the second request-header SRAM).

The SRAMs had been placed at exact positions, so their M4 pins lay off the M4 tracks.
Placed without ``-exact``, ``place_macro`` moves each SRAM by a few nanometres onto the tracks.
The fill stage then stopped on the threshold flavours (``No fillers found for SLVTN``), so fill and decap cells of all three flavours are listed.

.. list-table:: Routed runs, slow corner for setup, both corners for hold, extracted wires
   :header-rows: 1

   * - run
     - change
     - router markers after fill
     - ``core_clk`` WNS
     - hold
     - ``core_clk`` insertion, skew
   * - trial
     - SRAMs on their tracks
     - 30 (27 metal spacing, 3 corner spacing, all between SRAMs 0.02 um apart)
     - +24.0 ps
     - +11.2 ps
     - 411 to 471 ps, 60.5 ps
   * - 1
     - the scan inputs' functional budget counts from the port's clock edge (see below)
     - 6 (two between the response and replay groups, four at the seam of a replay stack)
     - +30.8 ps
     - +1.9 ps
     - 374 to 446 ps, 71.9 ps
   * - 2
     - 0.216 um between SRAMs back to back, also between the groups; one row between the two SRAMs of a replay stack
     - 0
     - +40.8 ps
     - +7.4 ps
     - 345 to 408 ps, 63.6 ps
   * - 3
     - clock trees with BUFx16f and BUFx24 and 120 um between tree cells, SRAM clock buffers BUFx8
     - 0
     - +20.3 ps
     - +0.7 ps
     - 340 to 406 ps, 65.6 ps

Every other clock met setup and hold in each of runs 1 to 3; ``tx_clk`` and ``emu_clk`` stayed within 380 ps and 60 ps.
A detailed route of the whole block takes under a minute on 12 threads, and the flow from synthesis to the GDS about six minutes.

Scan inputs in functional mode
------------------------------

In the trial, every ``rx_clk`` and the ``core_clk`` group missed by up to 30 ps on paths from ``scan_in`` to the first flop's SI pin.
Those paths carry the crossings' 600 ps bound, which ignores the capture tree but not the latency of the reference pin that the port budget counted from (426.7 ps), so the budget itself took most of the bound.
The scan ports are idle in functional mode, and their nominal budget now counts from the clock's edge at the port.

What is open
------------

* ``core_clk`` insertion and skew stay over 380 ps and 60 ps (record: clock trees of the new order).
* The overflow that is left is listed in the pending items with its figure.
* The comparison with the old order is not like for like: the old order's figures predate the repair on global routes, the track reserves and the tree settings above, and the old order was not run again with them.
