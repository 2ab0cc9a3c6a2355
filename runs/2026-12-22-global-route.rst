First global routes
===================

The runs below were made on work in progress that commit bc8f896 landed, so none of them is of a committed tree.

The first global routes ran on the design after the clock trees, on M2 to M7, with up to 20 rounds against overflow.
None of them ended without overflow, so no detailed route was started.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow of the first route (tracks)
     - after the last round
     - ``core_clk`` WNS at the global route
   * - 1
     - 30 % of the tracks kept back on every layer
     - 1,072,147
     - 746,383 tracks
     - not reached
   * - 2
     - synthesis keeps the borders of the tracker and the deskew FIFOs
     - 197,448
     - 4,223 gcells
     - -347.2 ps
   * - 3
     - 15 % kept back on M4 to M7
     - not kept
     - 765 gcells
     - -219.3 ps
   * - 4
     - the host interface's own cells held to the request side
     - 107,222
     - 372 gcells
     - -148.8 ps
   * - 5
     - 50 rounds in place of 20
     - 107,222
     - 149 gcells (166 tracks)
     - -145.8 ps

Cause of the first overflow
---------------------------

The placer's own estimate of routing demand had already put the worst 5 % of the strip at about 20 times the horizontal capacity.
We counted the nets that cross a vertical cut, tracing each net through the repeaters back to its source and sinks.
At x = 345 um, in the transmit region, 4,744 nets crossed, against about 2,650 horizontal tracks over the whole height of the strip (M2, M4 and M6 after the 30 % kept back, and only M6 over the SRAMs).
Two flows made half of them:

* 1,355 nets from the deskew FIFOs of lanes 5 to 7 to the deskew unit at the centre.
  Synthesis, optimising across module borders, had moved each FIFO's 16-to-1 read mux into the deskew unit, so every stored word crossed the strip, not the 33-bit head.
* 1,066 nets from the tracker's entries to the response path.
  The tracker's lookup mux, indexed by the completion's tag, had moved the same way into the response unit, 230 um east.

Fix
---

``tools/synth.tcl`` keeps the borders of ``spa_tracker`` and ``spa_deskew_fifo``, and both muxes stay where the RTL puts them.
The synthesized netlist grows by 153 cells to 87,733 and loses 30 um2, and synthesis's own estimate of the ``core_clk`` miss falls from 43 to 12 ps.
The first route's overflow fell by a factor of five.

Cause of the remaining overflow
-------------------------------

After run 2, the overflowing gcells lay mostly in the SRAM band over the west group (x from 50 to 150 um), horizontal, with the ``host_req_data`` nets and the write data path among their nets.
Over an SRAM only M6 runs east-west.
Keeping back 15 % rather than 30 % of M4 to M7 (run 3) left 765 gcells.
The host interface's own cells, which read the 256-bit request FIFO, belonged to no region, and 1,414 of them had been placed in the channels between the west SRAMs, next to their pins.
Run 4 holds them to the request side, under the SRAM group, and the west group no longer overflows.
What is left lies horizontally over the replay stacks and in the middle band under them and the east group (x from 250 to 500 um), where the transmitter, the deskew output and the response path share the height of the strip.
Run 5 stopped gaining after 27 rounds, with 166 tracks over on 162 gcell edges, 149 gcells in the congestion report.

Timing at the global route
--------------------------

With wires taken from the global route, ``core_clk`` loses 140 ps or more against the estimate after the tree, and the trees' skew grows.

.. list-table:: Run 5, slow corner for setup, both corners for hold
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - insertion (ps)
     - skew (ps)
   * - ``core_clk``
     - -145.8
     - -5,177.9
     - +3.6
     - 373 to 459
     - 86
   * - ``rx_clk0`` to ``rx_clk7``
     - -5.5 to +28.0
     - -5.5
     - +6.1
     - 162 to 227
     - 19 at most
   * - ``tx_clk``
     - -3.3
     - -5.7
     - +18.5
     - 393 to 418
     - 25
   * - ``emu_clk``
     - +112.7
     - 0.0
     - +6.9
     - 330 to 421
     - 91

In run 3, before the host cells moved, ``emu_clk`` also missed hold by 52.7 ps.
The worst paths in run 2 ran from the host request FIFO to the host registers, through the congested channels:

.. code-block:: text

   core_clk   u_host                             -260.5 ps    171 ends  u_host.u_req_fifo.mem[3][28]$_DFFE_PP_/QN -> u_host.req_data[28]$_DFFE_PP_/D

What is open
------------

* No detailed route, antenna repair, fill, DEF, GDS or routed netlist: the flow stops at a global route with overflow, as it should, so the router's DRC count is unknown.
* The remaining overflow needs more east-west tracks over the replay stacks or fewer nets across them; the next step is a floorplan change there, not more rounds.
* Timing at the global route is far from met, so the routed figures of the clock trees are not known either.
* The congestion map (``runs/congestion.png``) is the viewer's RUDY estimate from the placed DEF; the router's own report lists the overflowing gcells.
