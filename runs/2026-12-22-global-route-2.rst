Second global routes
====================

The runs below were trial changes on top of commit 8df6e3f. None of them was landed.

These runs follow the first global routes, whose run 5 left 149 overflowing gcells (166 tracks) on M2 to M7 after the clock trees.
Each run started again from the first stage whose inputs changed and ended at the global route, with the same router settings (50 rounds, 30 % of M2 and M3 and 15 % of M4 to M7 kept back).
None of them ended without overflow.

Cause
-----

The record of the first global routes counted 4,744 nets across x = 345 um.
The two flows named there went away with the kept borders in its run 2.
We counted again on the route of its run 5, net by net, with a net's source and sinks traced through repeaters.
At x = 346.5 um, over the east stack of the middle replay channel, 2,052 nets cross:

.. list-table:: Nets across x = 346.5 um, run 5 of the first global routes
   :header-rows: 1

   * - flow
     - nets
   * - replay SRAM pins to the transmitter's link logic (read word to its gating, write word from its wrappers)
     - 541
   * - received flit, deskew link to the response decode, with its framer and CRC nets
     - 486
   * - the packer's own nets
     - 299
   * - lane scheduler to the lanes
     - 119
   * - lane FIFOs 5 to 7 to the deskew unit, and lane 4's own nets
     - 168
   * - issue slots and tracker to the packer
     - 81

The first two make half of the crossing, and both are set by the order of the units: the replay group stands at 269.89 to 385.99 um, the link logic and gearbox that take the read word lie at 360 to 475 um, and the flit runs from the deskew region to the response region across the whole transmit region.
In the SRAM band the router took 479 nets east over that stack on M6, 418 of them replay SRAM nets.
The middle replay channel carries the pins of four SRAMs (about 550), so many of them leave it sideways over the SRAMs, not down into the middle band.
The overflow sat on the gcell columns where that traffic meets an SRAM column: 346.6 um in the middle band (45 tracks) and 341.4 to 342.6 um over the SRAMs (40), with the rest at the channel edges of the east group.

Runs
----

.. list-table:: Global route runs, ``core_clk`` WNS in ps, slow corner
   :header-rows: 1

   * - run
     - change
     - overflow (gcells, tracks)
     - overflow on M2, M4, M6
     - WNS at placement
     - WNS at the global route
   * - first global routes, run 5
     - none
     - 149, 166
     - 43, 36, 79
     - -38.5
     - -145.8
   * - 1
     - tracker and deskew regions 15 um west, the transmit region 15 um wider
     - 212, 234
     - 65, 65, 98
     - -139.5
     - -177.4
   * - 2
     - run 5's regions, north margin 2.70 um in place of 1.08 um
     - 146, 172
     - 52, 27, 87
     - -78.4
     - -153.3
   * - 3
     - run 2, and the lone replay SRAM moved to the column east of the middle channel
     - 99, 103
     - 32, 54, 17
     - -100.2
     - -110.3

Run 1 moved the overflow from 346.6 um to the SRAM column edges at 297 and 341 um, where the deskew and the packer then met, and lengthened the lookup from the response side into the tracker and back, the worst path at placement.
Run 2 gave every cut about 75 more east-west tracks above the SRAMs.
The east group and the 297 um column cleared, but the overflow gathered at 341.4 to 343.7 um, where the middle channel's nets leave it eastwards, in the SRAM band and the new margin alike.
Run 3 leaves the column east of the middle channel one SRAM high, so the slot below it gives all layers across the cut that the read and write words of eight SRAMs cross, and the middle channel serves three SRAMs in place of four.
M6 overflow fell from 87 to 17 tracks.
What is left is in the middle band, on M2 and M4:

.. code-block:: text

   overflowing gcells: 99

The router counted 103 gcell edges over the adjusted capacity by one track each, all with free tracks beyond the reserve. The largest columns are at 427.5 um (28 tracks), 324.9 um (18), 368.2 um (8) and 476.5 um (7).

Fix not adopted
---------------

Run 3 set a north margin of 2.70 um and gave the replay entry east of the middle channel a stack of one, with the macro script reading a stack height from a group entry.
The core stayed 570.40 x 93.42 um (59.9 % of the core at the start), and the die grew by 1.62 um to 572.56 x 97.20 um, 5.89:1.
The floorplan check passed with it.
The flow in the repository stays on the first global routes' run 5, because run 3 made placement timing worse.
Placement timing is worse than the -38.5 ps of the first global routes' run 4.
The worst ends are the same in every run, the lookup from ``u_response.u_lookup.lookup_tag`` through the tracker to ``u_response.u_buffer``, and they moved from -38.5 ps to -78.4 ps in run 2, where the regions did not change at all, so placement noise on that path is about as large as the effect of any of these changes.

.. code-block:: text

   core_clk   u_response.u_buffer   -100.2 ps   9 ends  u_response.u_lookup.lookup_tag[4]$_DFF_P_/QN -> u_response.u_buffer.c_host_tag[2]$_DFFE_PP_/D

Timing at the global route of run 3
-----------------------------------

.. list-table:: Run 3, slow corner for setup, both corners for hold
   :header-rows: 1

   * - clock
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - insertion (ps)
     - skew (ps)
   * - ``core_clk``
     - -110.3
     - -11,036.9
     - -1.7
     - 393 to 472
     - 79
   * - ``rx_clk0`` to ``rx_clk7``
     - -31.9 to +4.4
     - -35.9 at worst
     - +4.1
     - 149 to 242
     - 20 at most
   * - ``tx_clk``
     - -15.4
     - -19.8
     - +21.8
     - 383 to 409
     - 26
   * - ``emu_clk``
     - +129.0
     - 0.0
     - -2.9
     - 344 to 406
     - 62

What is open
------------

* The overflow is not cleared. The cuts from 325 to 480 um carry more nets than the strip has east-west tracks, mainly the replay words and the received flit, and region boundaries only move the overflow between columns.
  The next step is a change of order, for example the gearbox and lane FIFO under the replay group, or the response side's front end beside the deskew region, and the lookup path must be judged with it.
* Run 3 also breaks hold at the global route (-1.7 ps ``core_clk``, -2.9 ps ``emu_clk``), and the ``rx_clk`` and ``tx_clk`` domains miss setup by up to 32 ps, which they met in run 5 of the first global routes.
* Each change was run once, so its effect on placement is not separated from the placer's noise on the lookup path.
* The congestion map in ``runs/congestion.png`` is not redrawn and still shows run 5 of the first global routes.
