Floorplan, placement and clock trees of the derivative
=======================================================

These runs took the derivative ``kyoton_spa_128`` from its first floorplan to a routed layout (``make derivative-gds``, about 9 minutes a run from the floorplan, eight threads).
Each run changed the derivative's settings file only, and each was judged at placement and on global routes before it was routed.
Figures are the flow's own, at SS with scan flops, derates and uncertainty, on estimated wires at placement and the tree stage, on global routes, and on extracted wires after routing; the clock figures in shift and capture are the project's clock check (``make derivative-check-clocks``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - run
     - change
     - placement and global route
     - after routing
   * - 1
     - 354 rows; the tracker packed west of the deskew unit with the whole SRAM gap; 16 taps
     - ``core_clk`` +39.2 ps placed; overflow 3 gcells (x 314 um, under response channel 2); ``core_clk`` 342.8 to 421.7 ps on global routes
     - not routed; 258 request pins off their 1.1 places
   * - 2
     - 358 rows; request side at its 1.1 edge; clear boxes under the four response channels; 32 taps
     - +32.5 ps placed; overflow 8 (seven at x 324.9 um, just east of the box of channel 2); ``core_clk`` 307.5 to 380.1 ps
     - not routed
   * - 3
     - response side over the deskew unit, under its own SRAMs; tracker in the lower 16.2 um of the gap
     - +47.0 ps; overflow 1; ``core_clk`` 307.0 to 359.8 ps
     - overflow 1, no router marker; setup +34.5 ps; ``core_clk`` 320.2 to 371.9 ps; shift 318.1 to 389.9 ps (71.8 ps), ``tx_clk`` branch latest
   * - 4
     - a strip of 8 rows clear under the response side's SRAMs; one density for the three east units; a repeater on each of the trunk root's branches
     - +25.5 ps; overflow 1; ``core_clk`` 313.4 to 370.1 ps
     - not routed
   * - 5
     - run 3 with one density for the east units, no repeaters, trunk tap tolerance 20 ps
     - +38.8 ps; overflow 2; ``core_clk`` 292.0 to 339.2 ps
     - overflow 2, no marker; setup +77.0 ps; ``core_clk`` 305.9 to 358.7 ps; shift 318.6 to 399.6 ps (81.0 ps), ``tx_clk`` branch 40 ps after the core's
   * - 6
     - run 5 with the strip of run 4, scan branches at 105 um a stage
     - overflow 4; ``core_clk`` 314.5 to 377.3 ps on global routes
     - not routed
   * - 7
     - run 5 with scan branches at 105 um a stage
     - as run 5 to the tree
     - overflow 2, no marker; setup +26.7 ps; ``core_clk`` 308.4 to 358.8 ps; shift 322.6 to 383.3 ps: ``emu_clk`` branch to 383.3 ps, core branch to 380.7 ps
   * - 8
     - run 7 without the SRAM gap, SLVT delay stages on the scan branches
     - +37.3 ps; tracker at 74 % placed; overflow 4; ``core_clk`` 318.6 to 392.8 ps
     - not routed
   * - 9
     - run 7 with SLVT delay stages on the scan branches, and a gate copy for a cluster of two or three flops
     - +38.8 ps; overflow 1; ``core_clk`` 290.5 to 342.1 ps
     - overflow 1, no marker; setup +33.2 ps; ``core_clk`` 302.6 to 356.0 ps; shift 315.3 to 378.9 ps, 63.6 ps of skew (``tx_clk`` branch 315.3 ps)
   * - 10
     - run 9 with a branch's delay stage taken at just over half a stage of lead (9 ps)
     - +38.8 ps; overflow 0; ``core_clk`` 288.6 to 338.8 ps
     - overflow 0, no marker, no antenna; setup +72.4 ps, hold +10.3 ps; ``core_clk`` 301.5 to 355.5 ps (54.0 ps); shift and capture 321.0 to 377.1 ps (56.1 ps)

Causes and fixes
----------------

Request pins.
The frozen pin stage places the request pins from the tracker region's west edge.
Run 1 packed the tracker at its own density, which moved that edge to 91.04 um, and 258 of the 1,103 pins differed from the 1.1 layout.
From run 2 the request side keeps the 1.1 edge (96.47 um) and every pin matches.

Scan chain end.
The first placement of run 2 stopped in the frozen chain-end script: repair had rebuffered the scan output of ``u_rst_sync_tx.stage1`` with a pair of inverters, which the script follows only for buffers.

.. code-block:: text

   Error: place.tcl, 101 u_rst_sync_tx.stage1$_DFF_P_ carries its chain on 0 pins

The derivative's copy of the script follows inverter pairs as buffers (``derivative/flow/scan_ends.patch``); later placements did not meet the case again.

Core clock insertion.
At 128 entries a tracker column holds up to 2,900 core clock sinks, and on global routes run 1's tracker registers came 145 ps after their tap (tap 6, 2,872 sinks) against about 90 ps elsewhere.
The trunk ends in 32 taps from run 2.
In run 2 the latest register, at (202.0, 52.7) um, hung on a clock gate in the SRAM gap at (216.8, 76.7) um, 49 ps before it; from run 3 the tracker takes only the lower 60 rows of the gap.
Repeaters on the root's branches (run 4) made the tree later on global routes, not earlier, and were dropped.
With the frozen tap tolerance of 14 ps, a tap about 15 ps early got a 20 ps delay stage and ended after the latest tap; at 20 ps (run 5) the routed ``core_clk`` fell to 305.9 to 358.7 ps.
Without the gap (run 8) the tracker ran at 74 % after placement and its clock wires detoured on the global routes.

Scan clock in shift.
The deeper strip puts the ``tx_clk`` mux 96 um from the scan clock's port, past one 90 um span, so its branch got two strong stages and its registers came 40 ps after the core's (run 5).
At 105 um a stage (run 7) no mux lies within 5 um of a step, and ``tx_clk`` matches.
The ``emu_clk`` branch then came last: its RVT delay stages took about 30 ps each against a matching step of 16 ps, so its SLVT stages now take about 16 ps (run 9).
The core's own branch still came to 380.7 ps in run 7, with its latest register 32 um from its clock gate: the gate's two- and three-flop stragglers had joined a neighbouring cluster, so from run 9 a cluster of two flops gets a copy of its own.
In run 9 the ``tx_clk`` branch stood 9 ps early on the estimate, under the 16 ps step that adds a stage, and 25 ps early after routing, which made 63.6 ps of skew.
A branch now takes a stage when it leads by 9 ps, just over half a stage, so it ends within half a stage of its aim (run 10).

.. code-block:: text

   run 10, make derivative-check-clocks on the routed layout
   shift   scan_clk               32959    29    321.0    377.1     56.1  ok
   capture scan_clk               32959    29    321.0    377.1     56.1  ok
   CLOCKS PASS: 13 clocks in 3 modes within 380 ps insertion and 60 ps skew (SPEF parasitics)

Global route overflow.
Three different attempts went at the overflow under the response SRAMs, each from its cause:

1. Clear boxes under the four response channels, sized from their pin counts (run 2). The crowding moved to the boxes' east edge: 8 gcells.
2. The response side over the deskew unit, under its own SRAMs (run 3), so that every channel's nets drop into their own unit: 1 gcell, one track over, at (324.9, 53.0) um.
3. A strip of 8 rows clear of cells along the response side's SRAM edge, where the rows below the halo have the fewest tracks (runs 4 and 6): 1 and 4 gcells.

The layout keeps the boxes and the stacked response side, without the strip.
Its overflow moved between 0 and 2 gcells with changes of the clock trees alone (runs 5, 7, 9 and 10), so one track over near channel 2 is within the spread of the repair on global routes; run 10 ends with none.
The router leaves no marker on any routed run.

Run 10 on the project's checks
------------------------------

``make derivative-check-*`` on the routed layout of run 10: route (no miss), clocks in three modes, scan shift through 16 chains of 2,059 to 2,060 flops, four-state start, SLVT (11.8 %), pins (1,103 of 1,103) and spare cells (1,024 at their places) pass, and the pin and spare checks reject their bad cases; the floorplan check passes at 69.1 % placed.

Still open
----------

- The sign-off command's verdict on this layout is in the sign-off record of the derivative.
- Run 10's overflow of 0 stands on one run; runs 5 to 9 left 1 to 4 gcells at the same channel.
