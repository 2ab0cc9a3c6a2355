The block is a 6:1 strip on the die edge, with the PHY to the south and the transactor fabric to the north.
It has three bands.
The SRAMs stand in one row along the north edge, under the host pins.
The eight lane slots run along the south edge, over their PHY pins.
The middle band holds the core logic: the request side under the west SRAMs, the tracker and the deskew unit at the centre, the transmitter under the replay stacks and the response side under the east SRAMs.

Outline
~~~~~~~

We sized the core from the first synthesis at the default ``TRACKER_ENTRIES`` of 128, at the slow corner, before scan.

.. list-table:: Outline
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - standard cell area
     - 18,580 um2
     - synthesis, 122,796 cells
   * - SRAM area
     - 15,891 um2
     - 16 x 702.2 + 4 x 351.1 + 9 x 361.2
   * - core area
     - 57,737 um2
     - (18,580 + 15,891) / 0.60 = 57,452, taken up to the whole rows and sites of a 6:1 die
   * - core
     - 594.00 x 97.20 um
     - 11,000 sites of 0.054 um, 360 rows of 0.27 um
   * - margin
     - 1.08 um
     - die edge to core on all sides, for pins and end caps
   * - die
     - 596.16 x 99.36 um
     - 6.0:1
   * - starting utilisation
     - 59.7 %
     - cells and SRAMs over the core (60.4 % by the cells' LEF outlines)
   * - lane pitch
     - 74.52 um
     - die width over eight

At 32 entries (31,027 um2 in all) the same rule gives a die of about 565 x 94 um.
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
     - 15.66 to 55.08
     - 39.42 um
     - request side, tracker, deskew, transmitter, response side
   * - SRAM band
     - 55.08 to 98.28
     - 43.2 um
     - 29 SRAMs and their pin channels, the tracker's upper half in the gap

The SRAM band is as deep as two replay SRAMs (2 x 21.6 um).
The 42 um SRAMs stand at its top, on the highest row line that fits them, 0.12 um below the core edge.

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
     - 74.52 i to 74.52 (i + 1), 1.08 to 15.66
     - 1,071 to 1,087 um2
     - 649 to 659 um2
     - 60 to 61 %
   * - request
     - ``u_engine`` queue, decode and write data; ``u_host`` request FIFO and request path
     - 1.08 to 140.0, 15.66 to 55.08
     - 5,476 um2
     - 1,197 um2
     - 22 %
   * - tracker
     - ``u_engine.u_tracker``, issue slots, credits and the engine's own compare cells
     - 140.0 to 245.0, 15.66 to 55.08, and the SRAM gap 215.19 to 292.41, 55.08 to 98.28
     - 7,475 um2
     - 4,540 um2
     - 61 %
   * - deskew
     - ``u_deskew`` but its lane FIFOs
     - 245.0 to 330.0, 15.66 to 55.08
     - 3,351 um2
     - 1,509 um2
     - 45 %
   * - transmit
     - ``u_tx``
     - 330.0 to 500.0, 15.66 to 55.08
     - 6,701 um2
     - 3,870 um2
     - 58 %
   * - response
     - ``u_response``; ``u_host`` response FIFO and return path
     - 500.0 to 595.08, 15.66 to 55.08
     - 3,748 um2
     - 2,241 um2
     - 60 %

The deskew unit reads the state of all eight lane FIFOs and answers each of them in the same core cycle, so it stands at the middle of the lane band, over lanes 3 and 4.
We first had it west of the tracker, where lane 7's round trip was 800 um and missed by 47 ps after repair; at the middle it is 520 um at most and meets.
Before that, the deskew FIFOs sat with the deskew unit, and lane 7's word crossed 400 um in one cycle (354 ps short), so each deskew FIFO now sits in its lane slot.
The issue slots moved from the request side to the tracker for the same reason (slots to packer, 373 ps short).
The transmitter starts over the deskew unit's east edge, so its lane scheduler is as near the middle of the lane band as the deskew control.

The clock muxes, reset synchronizers, host registers and the top level's glue belong to no region.
They find rows next to their pins.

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
     - 214.11 to 293.49
     - no SRAM
   * - replay
     - 293.49 to 409.59
     - two pairs of stacks, two SRAMs high, then a single SRAM at the top, facing the channel to the east group
   * - east: response header and data
     - 409.59 to 595.08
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
The SRAMs draw 144 mW (16 x 6, 9 x 4 and 4 x 3 mW), about 2.5 W/mm2 over the strip, so the chip feeds the block over the full M8 and M9 mesh.
Static drop has not been analysed yet.

Clock trees
~~~~~~~~~~~

Every clock enters through its clock mux (``spa_clock_mux``), which selects ``scan_clk`` in shift mode.

.. list-table:: Clock tree plan
   :header-rows: 1

   * - clock
     - root and reach
     - insertion estimate
   * - ``core_clk``
     - north centre; a trunk on M6 and M7 with a non-default rule along the strip, tapped at each lane slot and SRAM group
     - 300 to 350 ps
   * - ``rx_clk<i>``
     - its pin in slot i; the tree stays inside the slot
     - 100 to 150 ps
   * - ``tx_clk``
     - south centre; a trunk along the lane band to the eight transmit stages
     - 200 to 250 ps
   * - ``emu_clk``
     - north centre; both ends of the north edge
     - 200 to 250 ps
   * - ``scan_clk``
     - north centre, to the eleven clock muxes; each branch is delayed to match the core branch within 60 ps
     - up to 380 ps

The ``core_clk`` estimate counts 300 um from the pin to either end of the strip, four or five BUFx12 stages on the trunk at 20 to 25 ps each, four or five levels of local tree, the clock gate and the mux cell.
It is an estimate until the first tree is built.
The SRAM clock pins are taken off the tree while it is built and hung on the register tree afterwards, so the SRAMs are not balanced on a macro tree of their own.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis and repair choose freely among RVT, LVT and SLVT at the slow corner, with leakage priced in.
Flops come out RVT, and SLVT goes mostly to repeaters on long wires and to the tracker's compare.
After synthesis 4 % of the cells are SLVT, and after placement 7.6 %, against a cap of 25 %, which leaves room for the tree and for repair after it.

Scan
~~~~

Every flop is swapped for its scan twin of the same drive and threshold after the floorplan (DFFHQNx1 to x3 become SDFHx1 to x3), and synthesis maps no DFFHQx4, which has none.
After global placement the flops are stitched by location into 16 chains:

- The flops are sorted west to east and cut into 16 slices of equal count, so the chains differ by one flop at most.
- Inside a slice the flops run domain by domain, each domain in 5.4 um bands that alternate in direction.
- A DLLx1 lockup latch on the clock of the flop before it joins two domains. The first placement needed 37.
- No chain ends on the first stage of a synchronizer.
- ``scan_in[k]`` feeds chain k, and its last flop's QN drives ``scan_out[k]``, which the RTL ties low until then.

SDFH has only QN, so every chain inverts at each flop.
The floorplan check follows each chain from its input port to its output port, through repair buffers, and holds the chains to equal length.

Placement
~~~~~~~~~

Global placement is timing driven, at a target density of 0.62, with the regions above.
Repair of slew and load and a setup repair follow before detailed placement, all at the slow corner with ideal clocks, the functional constraints, scan flops and the chains stitched.
The figures below are from the first placement at 128 entries and rest on the SRAMs' typical views, so they are estimates.

.. list-table:: First placement, 128 entries
   :header-rows: 1

   * - figure
     - value
   * - placed cells (no taps)
     - 148,222
   * - cell area
     - 23,303 um2
   * - utilisation, cells, taps and SRAMs over the core
     - 68.2 %
   * - RVT, LVT, SLVT
     - 82.9 %, 9.6 %, 7.6 %
   * - worst setup slack, ``core_clk``
     - +25 ps
   * - worst setup slack, ``rx_clk0`` to ``rx_clk7``
     - +98 to +181 ps
   * - worst setup slack, ``tx_clk``, ``emu_clk``
     - +65 ps, +215 ps

.. list-table:: Region density after placement
   :header-rows: 1

   * - region
     - density
   * - lane slots 0 to 7
     - 72 to 76 %
   * - request
     - 27 %
   * - tracker
     - 73 %
   * - deskew
     - 53 %
   * - transmit
     - 72 %
   * - response
     - 70 %

The nearest paths to the clock end in the tracker (the head's write flag into the entry offer, +25 ps), the deskew CRC (+52 ps) and the packer's CRC (+53 ps).
Placement and repair added about 25,400 buffers and inverters, mostly repeaters on the long buses between the lane slots, the centre and the SRAM groups.
