The block is a 6:1 strip on the die edge, with the PHY to the south and the transactor fabric to the north.
It has three bands.
The SRAMs stand in one row along the north edge, under the host pins.
The eight lane slots run along the south edge, over their PHY pins.
The middle band holds the core logic: the request side under the west SRAMs, the tracker and the deskew unit at the centre, the transmitter under the replay stacks and the response side under the east SRAMs.

Outline
~~~~~~~

We sized the core from the synthesis with clock gates at the default ``TRACKER_ENTRIES`` of 128, at the slow corner, before scan.

.. list-table:: Outline
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - standard cell area
     - 16,005 um2
     - synthesis, 87,733 cells with the eleven clock muxes
   * - SRAM area
     - 15,891 um2
     - 16 x 702.2 + 4 x 351.1 + 9 x 361.2
   * - core area
     - 53,287 um2
     - (16,005 + 15,891) / 0.60 = 53,160, taken up to the whole rows and sites of a 6:1 die
   * - core
     - 570.40 x 93.42 um
     - 10,563 sites of 0.054 um, 346 rows of 0.27 um
   * - margin
     - 1.08 um
     - die edge to core on all sides, for pins and end caps
   * - die
     - 572.56 x 95.58 um
     - 5.99:1
   * - starting utilisation
     - 59.9 %
     - cells and SRAMs over the core
   * - lane pitch
     - 71.57 um
     - die width over eight

A tracker entry costs 171 synthesized cells and 32.0 um2 (64 entries give 76,776 cells and 13,958 um2).
At 32 entries the same rule gives a die of about 539 x 92 um.
The outline is fixed with the parameter at RTL freeze.

Bands
~~~~~

.. list-table:: Bands, y in um from the die's south edge
   :header-rows: 1

   * - band
     - y
     - height
     - contents
   * - lane slots
     - 1.08 to 15.66
     - 14.58 um, 54 rows
     - lane receiver, elastic buffer, deskew FIFO and transmit stage of each lane
   * - middle band
     - 15.66 to 51.30
     - 35.64 um, 132 rows
     - request side, tracker, deskew, transmitter, response side
   * - SRAM band
     - 51.30 to 94.50
     - 43.2 um
     - 29 SRAMs and their pin channels, the tracker's upper part in the gap

The SRAM band is as deep as two replay SRAMs (2 x 21.6 um).
The 42 um SRAMs stand at its top, on the highest row line that fits them.

Regions
~~~~~~~

Each unit is held to a region during global placement.
A region takes the cells whose instance path matches its pattern, and its area is sized so that the synthesized cells fill at most 65 % of its free rows.
Scan flops are a quarter larger than plain flops, and repair adds buffers, so the regions run fuller after placement (see the records of runs).

.. list-table:: Regions, x and y in um
   :header-rows: 1

   * - region
     - cells
     - box
     - free area
     - synthesized area
     - density
   * - lane slot i
     - ``gen_lane[i]``, ``u_deskew.gen_lane[i]``
     - 71.57 i to 71.57 (i + 1), 1.08 to 15.66
     - 1,028 to 1,044 um2
     - 609 to 612 um2
     - 58 to 60 %
   * - request
     - ``u_engine`` queue, decode and write data; ``u_host`` request FIFO, request path and its own cells
     - 1.08 to 140.0, 15.66 to 51.30
     - 4,951 um2
     - 1,200 um2
     - 24 %
   * - tracker
     - ``u_engine.u_tracker``, issue slots, credits and the engine's own compare cells
     - 140.0 to 251.0, 15.66 to 51.30, and the SRAM gap 215.19 to 268.81, 51.30 to 94.50
     - 6,273 um2
     - 4,158 um2
     - 66 %
   * - deskew
     - ``u_deskew`` but its lane FIFOs
     - 251.0 to 321.0, 15.66 to 51.30
     - 2,495 um2
     - 1,120 um2
     - 45 %
   * - transmit
     - ``u_tx``
     - 321.0 to 480.0, 15.66 to 51.30
     - 5,667 um2
     - 3,206 um2
     - 57 %
   * - response
     - ``u_response``; ``u_host`` response FIFO and return path
     - 480.0 to 571.48, 15.66 to 51.30
     - 3,260 um2
     - 1,749 um2
     - 54 %

The synthesized areas are the cells' LEF outlines, grouped by instance path.
The tracker runs one point over the 65 % aim; its boundary with the deskew region moves 4 um east at the next floorplan change.

Synthesis keeps the borders of the tracker and of each deskew FIFO.
Optimised across them, the tracker's lookup mux went into the response path and each FIFO's read mux into the deskew unit, so every tracker entry and every word of the eight FIFOs crossed the strip (see the record of the first global route).
The deskew unit reads the state of all eight lane FIFOs and answers each of them in the same core cycle, so it stands at the middle of the lane band, over lanes 3 and 4.
We first had it west of the tracker, where lane 7's round trip was 800 um and missed by 47 ps after repair; at the middle it is 500 um at most and meets.
Before that, the deskew FIFOs sat with the deskew unit, and lane 7's word crossed 400 um in one cycle (354 ps short), so each deskew FIFO now sits in its lane slot.
The issue slots moved from the request side to the tracker for the same reason (slots to packer, 373 ps short).
The transmitter starts over the deskew unit's east edge, so its lane scheduler is as near the middle of the lane band as the deskew control.

The clock muxes, reset synchronizers, configuration registers and the top level's glue belong to no region.
They find rows next to their pins.
The host interface's own cells, which read the request FIFO, join the request side: left free, they filled the channels of the west SRAM group, where only M6 runs east-west over the SRAMs.

The placer closes a region to every cell outside its group, so the flow takes the regions down after global placement.
Repair buffers, and later the clock tree, can then sit next to the cells they serve.

SRAMs
~~~~~

The pins of every SRAM are on M4 along one side, so each SRAM stands R0 (pins west) or MY (pins east), and two SRAMs face one shared channel.

.. list-table:: SRAM groups, west to east
   :header-rows: 1

   * - group
     - x in um
     - order
   * - west: write data and request headers
     - 1.08 to 214.11
     - four pairs of write data SRAMs, one pair of header SRAMs, one header SRAM facing the gap
   * - gap: tracker
     - 214.11 to 269.89
     - no SRAM
   * - replay
     - 269.89 to 385.99
     - two pairs of stacks, two SRAMs high, then a single SRAM at the top, facing the channel to the east group
   * - east: response header and data
     - 385.99 to 571.48
     - the header SRAM facing that channel, then four pairs of response data SRAMs

Each channel is 10.8 um wide.
A 256x64 SRAM has 75 inputs, and each needs about five hold buffers at the fast corner.
Two facing SRAMs then want 750 buffers, about 66 um2, against 363 um2 of rows in the channel after the 1.08 um halos.
The channel also carries the 278 signal pins of its pair up to M5 and M7.
Rows stop 1.08 um from each SRAM.
The single replay SRAM stands at the top of its column, so the slot below it joins the middle band's rows.

Pins
~~~~

Pins are on M5, 0.6 um deep, each on the free track nearest the place worked out for it.
No pin takes a track that runs into an M5 strap of the grid.
A scan slice is one sixteenth of the die width.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - span
     - pins
   * - north, centre
     - die centre +- 7 um
     - ``emu_clk``, ``emu_rst_n``, ``core_rst_n``, ``core_clk``, ``scan_clk``, ``test_mode``, ``scan_en``
   * - north, west third
     - 2 um to a third of the die
     - ``host_req_valid``, ``host_req_ready``, ``host_req_sop``, ``host_req_data[0]`` to ``[255]``
   * - north, east third
     - two thirds of the die to 2 um before the east edge
     - ``host_rsp_valid``, ``host_rsp_ready``, ``host_rsp_sop``, ``host_rsp_hdr``, ``host_rsp_data``
   * - north, above slice k
     - middle of slice k +- 0.5 um
     - ``scan_in[k]``, ``scan_out[k]``
   * - south, slot i
     - west half, and the middle
     - ``rx_data<i>``; ``rx_clk<i>`` and ``rx_rst_n<i>`` at the middle
   * - south, slot i
     - east half
     - ``tx_data<i>``
   * - south, centre
     - die centre +- 0.5 um
     - ``tx_clk``, ``tx_rst_n``

Power grid
~~~~~~~~~~

.. list-table:: Power grid
   :header-rows: 1

   * - layer
     - direction
     - width, pitch
     - role
   * - M1, M2
     - horizontal
     - 0.018 um, 0.54 um
     - rails on every row
   * - M5
     - vertical
     - 0.12 um, 5.4 um
     - straps over the cells
   * - M5 over SRAMs
     - vertical
     - 0.12 um, 2.16 um
     - straps across the SRAMs' M4 supply pins
   * - M6
     - horizontal
     - 0.288 um, 5.4 um
     - straps
   * - M7
     - vertical
     - 0.544 um, 10.8 um
     - only to reach M8; about 9 % of the M7 tracks
   * - M8
     - horizontal
     - 1.6 um, 10.8 um
     - block supply pins
   * - M9
     - vertical
     - 1.6 um, 10.8 um
     - block supply pins

The vias from M6 to M7 are cut at a pitch of 0.078 um and those from M8 to M9 at 0.114 um, since the stock arrays break the cut spacing rules.
The SRAMs draw 144 mW (16 x 6, 9 x 4 and 4 x 3 mW), about 2.6 W/mm2 over the strip, so the chip feeds the block over the full M8 and M9 mesh.
Static drop has not been analysed yet.

Clock trees
~~~~~~~~~~~

Every clock enters through its clock mux (``spa_clock_mux``), which selects ``scan_clk`` in shift mode.
The muxes are SLVT cells next to their pins, and each tree starts at its mux.

.. list-table:: Clock trees
   :header-rows: 1

   * - clock
     - root and reach
     - insertion, first tree
   * - ``core_clk``
     - north centre; the trunk nets near the root that span over 40 um run on M6 and M7 at twice the width and spacing
     - 344 to 406 ps
   * - ``rx_clk<i>``
     - its pin in slot i; the tree stays inside the slot
     - 159 to 233 ps
   * - ``tx_clk``
     - south centre, along the lane band to the eight transmit stages
     - 409 to 431 ps
   * - ``emu_clk``
     - north centre, to both ends of the north edge
     - 312 to 338 ps
   * - ``scan_clk``
     - north centre, to the eleven clock muxes
     - not built yet

The figures are the latest arrival of the rising edge at each register and SRAM clock pin at the slow corner, with the late derate and estimated wires, as ``scripts/report_clocks.tcl`` gives them.
The trees are built with BUFx4, BUFx8 and BUFx12 in SLVT, clock wires estimated as M5, and leaves aimed at 55 ps of slew at the slow corner.

Three choices keep the trees short and balanced:

- The builder starts at the mux outputs. From the ports it would also buffer the short nets from each port to its mux.
- A clock gate drives its flops directly, with no tree behind it, so the builder balances the gate's delay against the free flops. Before the tree is built, a gate gets a copy for every cluster of its flops that spans more than 20 um, and each gate and copy moves to the centre of its cluster. The last trees put 251 copies beside the 4,955 gates.
- The SRAM clock pins are taken off the tree while it is built. Each SRAM then gets a buffer beside its clock pin, fed from the nearest tree buffer whose arrival lands within 10 ps of the mean arrival at the flops.

``core_clk`` is 26 ps over the insertion limit at a replay SRAM and has 62 ps of skew, and ``tx_clk`` is 51 ps over the insertion limit.
The other trees meet both limits, with 28 ps of skew at most.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis and repair choose freely among RVT, LVT and SLVT at the slow corner, with leakage priced in.
Flops come out RVT, and SLVT goes mostly to repeaters on long wires and to the tracker's compare.
After placement 9 to 14 % of the cells are SLVT, and after the tree and repair 9 %, against a cap of 25 %.

Scan
~~~~

Every flop is swapped for its scan twin of the same drive and threshold after the floorplan (DFFHQNx1 to x3 become SDFHx1 to x3), and synthesis maps no DFFHQx4, which has none.
After global placement the flops are stitched by location into 16 chains:

- The flops are sorted west to east and cut into 16 slices of equal count, so the chains differ by one flop at most.
- Inside a slice the flops run domain by domain, each domain in 5.4 um bands that alternate in direction.
- A DLLx1 lockup latch on the clock of the flop before it joins two domains. The placement with clock gates needed 41.
- No chain ends on the first stage of a synchronizer.
- ``scan_in[k]`` feeds chain k, and its last flop's QN drives ``scan_out[k]``, which the RTL ties low until then.
- Every clock gate's test enable (SE) is tied to ``scan_en``, so in shift mode every gate is open and each flop behind one shifts with its chain. Synthesis leaves SE tied low, and the scan stage joins it to ``scan_en``.

SDFH has only QN, so every chain inverts at each flop.
The floorplan check follows each chain from its input port to its output port, through repair buffers, and holds the chains to equal length.

Placement
~~~~~~~~~

Global placement is timing driven, at a target density of 0.62, with the regions above.
Repair of slew and load and two passes of setup repair follow before detailed placement, all at the slow corner with ideal clocks, the functional constraints, scan flops and the chains stitched.
The first pass of setup repair takes a clock that starts far off as out of reach and stops early, leaving weak repeaters on the long buses; the second starts near the clock and sizes them.
The figures below rest on the SRAMs' typical views, so they are estimates.

.. list-table:: Placement, 128 entries, with clock gates
   :header-rows: 1

   * - figure
     - first placement, no gates
     - now
   * - placed cells (no taps)
     - 148,222
     - 97,739
   * - cell area
     - 23,303 um2
     - 19,738 um2
   * - utilisation, cells, taps and SRAMs over the core
     - 68.2 %
     - 67.2 %
   * - RVT, LVT, SLVT
     - 82.9 %, 9.6 %, 7.6 %
     - 75.3 %, 12.2 %, 12.5 %
   * - worst setup slack, ``core_clk``
     - +25 ps
     - -38.5 ps
   * - worst setup slack, ``rx_clk0`` to ``rx_clk7``
     - +98 to +181 ps
     - +165 to +225 ps
   * - worst setup slack, ``tx_clk``, ``emu_clk``
     - +65 ps, +215 ps
     - +116 ps, +243 ps

.. list-table:: Region density after placement
   :header-rows: 1

   * - region
     - density
   * - lane slots 0 to 7
     - 68 to 70 %
   * - request
     - 30 %
   * - tracker
     - 80 %
   * - deskew
     - 52 %
   * - transmit
     - 69 %
   * - response
     - 63 %

The nearest paths to the clock run from the response lookup's tag register to the response buffer (-38.5 ps); the clock tree and the repair after it close them (-5.2 ps).
The tracker runs fullest, at 80 %, because repair puts the buffers of its compare there.

Routing
~~~~~~~

Signals route on M2 to M7, with M1 for pin access only, and clocks on M4 to M7.
The global router keeps back 30 % of the tracks on M2 and M3 and 15 % on M4 to M7, since over the SRAMs M6 is the only east-west layer.
The detailed route starts only from a global route without overflow.
The last global route still overflows at 149 gcells, over the replay stacks and in the middle band between 250 and 500 um (see the records of runs), so the block has no detailed route yet.
