The block is a 6:1 strip on the die edge, with the PHY to the south and the transactor fabric to the north.
It has three bands.
The SRAMs stand in one row along the north edge, under the host pins.
The eight lane slots run along the south edge, over their PHY pins.
The middle band holds the core logic, west to east: the request side and the tracker under the west SRAMs, the deskew unit near the middle of the lane band, the response side under the response SRAMs and the transmitter under the replay stacks at the east end.

Outline
~~~~~~~

We sized the core from the synthesis at the default ``TRACKER_ENTRIES`` of 32, with clock gates, at the slow corner, before scan.

.. list-table:: Outline
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - standard cell area
     - 12,679 um2
     - synthesis, 69,272 cells with the eleven clock muxes
   * - SRAM area
     - 15,891 um2
     - 16 x 702.2 + 4 x 351.1 + 9 x 361.2
   * - core area
     - 48,014 um2
     - (12,679 + 15,891) / 0.60 = 47,617, taken up to whole rows and sites of a 6:1 die
   * - core
     - 542.16 x 88.56 um
     - 10,040 sites of 0.054 um, 328 rows of 0.27 um
   * - margin
     - 1.08 um
     - die edge to core on all sides, for pins and end caps
   * - die
     - 544.32 x 90.72 um (49,381 um2)
     - 6.00:1, within the specification's 51,500 um2
   * - starting utilisation
     - 59.5 %
     - cells and SRAMs over the core
   * - lane pitch
     - 68.04 um
     - die width over eight, 1,260 sites

The core has the smallest even number of rows whose 6:1 die, with its width rounded up to a multiple of eight sites, holds 47,617 um2 of core: 326 rows give 47,455 um2 and 328 rows 48,014 um2. The multiple of eight sites makes every lane slot a whole number of sites wide.
The outline is fixed with the parameter at RTL freeze.
The floorplan stage makes the outline from these numbers, and every later stage reads the die and core back from its database, so the macro, pin, region, grid and trunk positions all follow the outline.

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
     - 15.66 to 46.17
     - 30.51 um, 113 rows
     - request side, tracker, deskew, response side, transmitter
   * - SRAM band
     - 46.17 to 89.64
     - 43.47 um
     - 29 SRAMs and their pin channels, the tracker's upper part in the gap

The SRAM band is as deep as a replay stack, two replay SRAMs (2 x 21.6 um) with one row (0.27 um) between them.
The 42 um SRAMs stand at its top, on the highest row line that fits them.

Regions
~~~~~~~

Each unit is held to a region during global placement.
A region takes the cells whose instance path matches its pattern.
The floorplan stage sums the synthesized cell area of each middle-band unit, and the regions are sized from those sums at each later stage:

- The transmitter, the response side and the deskew unit are laid out from the east core edge, each at 52 % of its free rows. That puts the deskew unit near the middle of the lane band, 53 um west of the die centre. At 60 % and 56 % the east regions ran at 72 % after repair and the global route overflowed at the seam of the deskew unit and the response side.
- The request side and the tracker share the rest of the band west of the deskew unit in proportion to their areas. The tracker also takes the macro-free gap of the SRAM band.
- Each lane slot is one eighth of the die, in the lane band.

Scan flops are a quarter larger than plain flops, and repair adds buffers, so the regions run fuller after placement.

.. list-table:: Regions at 32 entries, x and y in um, areas in um2
   :header-rows: 1

   * - region
     - cells
     - box
     - synthesized area
     - density, placed
   * - lane slot i
     - ``gen_lane[i]``, ``u_deskew.gen_lane[i]``
     - 68.04 i to 68.04 (i + 1), 1.08 to 15.66
     - 587 a slot
     - 70 to 72 %
   * - request
     - ``u_engine`` queue, decode and write data; ``u_host`` request FIFO, request path, configuration registers, synchronizers and its own cells
     - 1.08 to 96.47, 15.66 to 46.17
     - 1,176
     - 50 %
   * - tracker
     - ``u_engine.u_tracker``, issue slots, credits and the engine's own compare cells
     - 96.47 to 184.49, 15.66 to 46.17, and the SRAM gap 216.27 to 239.06, 46.17 to 89.64
     - 1,086
     - 36 %
   * - deskew
     - ``u_deskew`` but its lane FIFOs
     - 184.49 to 253.06, 15.66 to 46.17
     - 1,088
     - 61 %
   * - response
     - ``u_response``; ``u_host`` response FIFO and return path
     - 253.06 to 355.44, 15.66 to 46.17
     - 1,624
     - 63 %
   * - transmit
     - ``u_tx``
     - 355.44 to 543.24, 15.66 to 46.17
     - 2,979
     - 63 %

The synthesized area counts the cells' LEF outlines by instance path at the floorplan stage, and the placed density every cell inside the box after placement and repair, in the flow run of commit 6e1be6d.

In the old order the middle band ran request side, tracker, deskew, transmitter, response side, with the replay stacks east of the centre.
The replay SRAM words (541 nets) and the received flit from the deskew unit to the response side (486 nets) then crossed the transmit region at x = 346.5 um, and the global route overflowed there.
In this order the flit goes straight from the deskew unit into the response side, the lookup from the response side into the tracker and back is short, and the transmitter lies under the replay stacks.

Synthesis keeps the borders of the tracker and of each deskew FIFO.
Optimised across them, the tracker's lookup mux went into the response path and each FIFO's read mux into the deskew unit, so every tracker entry and every word of the eight FIFOs crossed the strip (see the record of the first global route).
Before that, the deskew FIFOs sat with the deskew unit, and lane 7's word crossed 400 um in one cycle (354 ps short), so each deskew FIFO now sits in its lane slot.
The issue slots moved from the request side to the tracker for the same reason (slots to packer, 373 ps short).

The deskew unit reads the state of all eight lane FIFOs and answers each of them in the same core cycle, so it stays near the middle of the lane band, at 184.49 to 253.06 um, over lane 3's slot (the die centre is at 272.16 um).
We first had it west of the tracker, where lane 7's round trip was 800 um and missed by 47 ps after repair.
The farthest FIFO, lane 7's, is about 257 um from the deskew region (from the middle of its slot); the sign-off timing of the closing run holds these paths with the rest of ``core_clk``.

The host interface's own cells, which read the request FIFO, join the request side.
Left free, they filled the channels of the west SRAM group, where only M6 runs east-west over the SRAMs.
The configuration registers and their synchronizers join it too, because left free they drifted into the same channels (299 of their 302 cells).
The root muxes of ``core_clk``, ``tx_clk`` and ``emu_clk``, the reset synchronizers of those domains and the top level's glue (637 cells) belong to no region.
Each lane's clock mux and reset synchronizer stay in its slot.
The placer closes a region to every cell outside its group, so the flow takes the regions down after global placement, and repair buffers and later the clock tree can then sit next to the cells they serve.

SRAMs
~~~~~

The pins of every SRAM are on M4 along one side, so each SRAM stands R0 (pins west) or MY (pins east), and two SRAMs face one shared channel.

.. list-table:: SRAM groups, west to east
   :header-rows: 1

   * - group
     - x in um
     - order
   * - west: write data and request headers
     - 1.08 to 215.19
     - four pairs of write data SRAMs, one pair of header SRAMs, one header SRAM facing the gap
   * - gap: tracker
     - 215.19 to 240.14
     - no SRAM
   * - response: response header and data
     - 240.14 to 426.49
     - the header SRAM facing the gap, then four pairs of response data SRAMs
   * - replay
     - 426.71 to 543.24
     - two pairs of stacks, two SRAMs high, then a single SRAM at the top, facing a channel at the east core edge

The west group starts at the west core edge, the replay stacks end at the east one, the response group stands west of them, and the gap (24.95 um, 53.19 um on the 128-entry outline) is what is left.
Each channel is 10.8 um wide.
A 256x64 SRAM has 75 inputs, and each needs about five hold buffers at the fast corner.
Two facing SRAMs then want 750 buffers, about 66 um2, against 363 um2 of rows in the channel after the 1.08 um halos.
The channel also carries the 278 signal pins of its pair up to M5 and M7.
The single replay SRAM stands at the top of its column, so the slot below it joins the middle band's rows.

Two SRAMs that stand back to back, with no channel between them, are at least 0.216 um (four sites) apart, and so are the response group and the replay stacks at their seam (426.49 to 426.71 um).
At 0.02 um their edge shapes broke the metal spacing rules after routing (27 markers).
The two SRAMs of a replay stack stand one row apart, because where they touched, a net's M4 wire met the top corner of the lower SRAM on its pin side and broke the spacing rules.

The macro placement may move each SRAM by a few nanometres from its computed corner, so that its M4 pins lie on M4 tracks.
Placed exactly at the corner, none of the 3,664 SRAM pins had an access point for the router.
An SRAM that this move takes out of the SRAM band is placed again one M4 track (0.048 um) back inside.
The upper replay SRAMs may come out a few nanometres over the core top, and are then placed again one M4 track lower, which narrows the row inside each stack.

Pins
~~~~

Pins are on M5, 0.6 um deep, each on the free track nearest the place worked out for it.
No pin takes a track that runs into an M5 strap of the grid.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - span
     - pins
   * - north, centre
     - die centre +- 7 um
     - ``emu_clk``, ``emu_rst_n``, ``core_rst_n``, ``core_clk``, ``scan_clk``, ``test_mode``, ``scan_en``
   * - north, over the request side
     - 2 um to 2 um before the tracker region
     - ``host_req_valid``, ``host_req_ready``, ``host_req_sop``, ``host_req_data[0]`` to ``[255]``
   * - north, over the response group
     - two thirds of the die and 2 um (364.88 um) to 2 um before the replay stacks (424.71 um)
     - ``host_rsp_valid``, ``host_rsp_ready``, ``host_rsp_sop``, ``host_rsp_hdr``, ``host_rsp_data``
   * - north, above slice k
     - middle of scan slice k (a sixteenth of the die) +- 0.5 um
     - ``scan_in[k]``, ``scan_out[k]``
   * - south, slot i
     - whole slot
     - ``rx_data<i>`` over the west half, ``rx_clk<i>`` and ``rx_rst_n<i>`` just west of the middle, ``tx_data<i>`` over the east half
   * - south, centre
     - die centre +- 0.5 um
     - ``tx_clk``, ``tx_rst_n``

The request pins stand over the request side, which holds the host request FIFO, inside the west third.
Spread over the whole west third, they sent 256 nets east to west through the SRAM channels.
The response pins stay inside the east third and end before the replay stacks, over the response group.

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
     - 0.12 um, 5.4 um over the cells and 2.16 um over the SRAMs
     - straps, over the SRAMs across their M4 supply pins
   * - M6
     - horizontal
     - 0.288 um, 5.4 um
     - straps
   * - M7
     - vertical
     - 0.544 um, 10.8 um
     - only to reach M8; about 9 % of the M7 tracks
   * - M8, M9
     - horizontal, vertical
     - 1.6 um, 10.8 um
     - block supply pins

The vias from M6 to M7 are cut at a pitch of 0.078 um and those from M8 to M9 at 0.114 um, since the stock arrays break the cut spacing rules.
The SRAMs draw 144 mW (16 x 6, 9 x 4 and 4 x 3 mW), about 2.9 W/mm2 over the strip, so the chip feeds the block over the full M8 and M9 mesh.
Sign-off's static drop analysis of the release run is in the README.

Clock trees
~~~~~~~~~~~

Every clock enters through its clock mux (``spa_clock_mux``, an SLVT cell), which selects ``scan_clk`` in shift mode, and each tree starts at its mux.
After global placement each of the eleven root muxes is moved next to the pin of its functional clock, three rows inside the core at the north edge and two at the south edge, and detailed placement legalises it.
Left to the placer, the ``emu_clk`` mux followed its registers west, the port's long net reached it with 110 ps of slew, and ``emu_clk`` arrived at 497 to 528 ps at the clock tree stage.

.. list-table:: Clock trees, insertion in ps
   :header-rows: 1

   * - clock
     - root and reach
     - clock tree stage
     - after routing
   * - ``core_clk``
     - north centre; the designed trunk below
     - 277 to 322
     - 303 to 345 (43 ps of skew)
   * - ``rx_clk<i>``
     - its pin in slot i; the tree stays inside the slot
     - 142 to 155
     - 144 to 158
   * - ``tx_clk``
     - south centre, along the lane band to the eight transmit stages
     - 230 to 247
     - 227 to 244
   * - ``emu_clk``
     - north centre, to both ends of the north edge
     - 263 to 292
     - 272 to 304

The figures are the latest arrival of the rising edge at each register and SRAM clock pin at the slow corner, with the late derate, on estimated wires at the clock tree stage and on extracted wires after routing (``make check-clocks``), in the flow run of commit 6e1be6d.
The SRAMs have typical views only, so the ``core_clk`` figures, which include their clock pins, are estimates.
The trees are built with BUFx4 to BUFx24 in SLVT, with a BUFx24 at each root, clock wires estimated as M5 and leaves aimed at 55 ps of slew at the slow corner.
The builder may put up to 120 um between two cells of a tree, so that the strong buffers (BUFx16f and BUFx24) drive long wires rather than chains of small ones.

Core clock trunk
^^^^^^^^^^^^^^^^

The top of the ``core_clk`` tree is designed, not left to the builder, because the builder's trees moved by up to 30 ps from one placement to the next at the same settings.
The trunk script finds the core mux, the outline and the sinks by query and builds:

- a BUFx24 root beside the core mux, at the north centre;
- two BUFx24 at the quarter points of the strip, at the height of the middle of the middle band, each fed from the root over 193 um of wire (57 um down on M7, 136 um along on M6);
- sixteen BUFx24 taps at the middles of the sixteen equal parts of the strip, eight on each quarter-point buffer's net.

Every tap is behind the same three buffers, and the two halves of the strip are mirror images, so the taps are balanced by construction but for their loads.
The trunk nets run on M6 and M7 at twice the width and spacing.
A tap takes every ``core_clk`` sink whose cell lies in its sixteenth of the strip, from the lane band to the SRAM band.

Below each tap the sinks are split by kind and cut in two along the longer side of their bounding box at the median until a group holds at most 12 clock gates or 24 registers within 20 um (half perimeter).
Each group gets a leaf buffer at its centre: a BUFx16f for clock gates, a BUFx12 for registers.
The register leaves hang, eight at a time, on BUFx24 delay stages amid them, which stand for the gate that every gated register has in front of it, so that free and gated registers see the edge together.
A gated register is thus below the root, a quarter-point buffer, its tap, a gate leaf and its gate, and a free register below the root, a quarter-point buffer, its tap, a delay stage and a register leaf.
Before the tree, a clock gate gets a copy for each cluster of its flops (at most 16 within 20 um), and a straggler cluster of fewer than four flops joins its neighbour, since on an x1 gate of its own it came 35 ps before the mean.
After the delay stages in front of the taps, a gate whose registers come more than 20 ps from the clock's mean is sized one step down or up.

The taps' loads differ (eight to 53 leaves), so after the trees are built an early tap gets BUFx8 delay stages in front of it, one at a time, until its registers' mean arrival is within 14 ps of the latest tap's (six stages in the flow run of commit 6e1be6d).
The estimate at the tree stage puts the trunk about 25 ps early, since it takes every clock wire as M5, so the routed figures are the ones that count.
The SRAM clock pins then hang on the leaves as before.
The builder still makes the ``tx_clk``, ``emu_clk`` and ``rx_clk<i>`` trees, which are short.

Other trees
^^^^^^^^^^^

These choices keep the builder's trees short and balanced:

- The builder starts at the mux outputs. From the ports it would also buffer the short nets from each port to its mux.
- Each root buffer is moved beside its mux once the tree is built. The builder puts it at the middle of its sinks, and the mux then drove that wire itself (65 ps on ``core_clk``, 39 ps after the move).
- A clock gate drives its flops directly, with no tree behind it. Synthesis puts up to 32 bits of a bank behind one gate, and the flow run of commit 6e1be6d puts 858 copies beside the 989 gates. Gates are SLVT and sized by their flops before the tree (x1 up to three, x2 up to eight, x3 up to twelve, x4 above).
- A leaf buffer takes up to 40 registers within 24 um, so there are fewer leaf buffers and a leaf net stays inside its region.
- The SRAM clock pins are taken off the tree while it is built. Each SRAM then gets a BUFx8 beside its clock pin, fed from the nearest tree buffer whose arrival lands within 10 ps of the mean arrival at the flops.

Every functional tree meets 380 ps of insertion and 60 ps of skew after routing, ``core_clk`` with 35 ps to spare on insertion, with the BUFx12f at its port that sign-off asks for.
The record of the 32-entry closure keeps the trials of the trunk.
The record of clock insertion and test-mode hold keeps the runs that led here.

In shift mode ``scan_clk`` reaches every domain through its root mux, and a stage of its own after the trees matches each domain's branch with the core's, which has the deepest tree.
The scan clock's port buffer, a BUFx12f as at every clock port, drives the core mux, as ``core_clk``'s drives its own input of that mux, and a BUFx4 tap beside the mux, which drives the BUFx24 from which every other branch starts.
Each branch has one BUFx24 for each 90 um of way on M6 and M7 at twice the width and spacing, the first beside the branch root and the rest spread evenly along the way, and BUFx2 delay stages (about 16 ps each) beside the mux, added round by round while the domain's registers lead the core's by a whole stage. A branch longer than 220 um (lanes 0, 1, 6 and 7) starts at the port buffer itself, past the tap and the branch root. The ``emu_clk`` and ``tx_clk`` muxes, less than 90 um from the port, hang on the tap's net.
The core's routed scan arrivals came about 12 ps before their estimate at this stage and the branches' within 2 ps, so the branches aim 10 ps before the core's estimated mean.
After routing ``scan_clk`` reaches every register at 313 to 367 ps in shift, with 54 ps of skew, in the flow run of commit 6e1be6d.

Hold is then repaired in shift mode and in capture mode, with a margin of 8 ps (20 ps more on the scan inputs), since in both one clock reaches every domain and the paths between domains are no longer asynchronous.
The shift and capture repairs run again after the repair on global routes, in a stage of their own, because that repair works in functional mode, where paths between domains are asynchronous, and it took out or sped up shift hold cells: a lane buffer's storage to its word register missed hold by 34.7 ps at FF in the whole sign-off run of commit 641e10d. The margin of both repairs is 16 ps.
Every hold repair may use the HBnxp67 delay cells, which nothing else uses, so one cell does the work of two or three buffers, and slew and load are repaired again after each, since a delay cell far from its load drove an SRAM input with a 490 ps edge. The flow run of commit 6e1be6d puts in 945 hold cells in shift and 146 in capture, on scan hops, on the scan inputs and on paths between domains, and the Gray bus check holds those on the pointer buses to its limits.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis and repair choose freely among RVT, LVT and SLVT at the slow corner, with leakage priced in.
Flops come out RVT, and SLVT goes mostly to repeaters on long wires and to the tracker's compare.
The clock gates and every clock tree buffer are SLVT too. After routing 8.2 % of the cells are SLVT in the flow run of commit 6e1be6d, against a cap of 25 %.

Scan
~~~~

Every flop is swapped for its scan twin of the same drive and threshold after the floorplan (DFFHQNx1 to x3 become SDFHx1 to x3), and synthesis maps no DFFHQx4, which has none.
After global placement the 27,413 flops are stitched by location into 16 chains:

- The flops are sorted west to east and cut into 16 slices of equal count, so the chains differ by one flop at most.
- Inside a slice the flops run domain by domain. Inside a domain the flops behind one clock gate run one after another, since they share a branch of the tree, and the groups follow one another in 5.4 um bands that alternate in direction. Ordered by place alone, 2,394 hops needed hold buffers in shift, and 1,834 in this order (before the delay cells).
- A DLLx1 lockup latch on the clock of the flop before it joins two domains. The placement of commit 6e1be6d needs 39.
- No chain, and no domain's run inside a chain, ends on the first stage of a synchronizer. Where such a stage is the only flop of its domain in a slice, it trades places in the chains with the nearest flop of its domain after repair (``u_rst_sync_emu.stage1`` with its second stage in commit 908f409), which changes only scan wiring. A repair buffer that feeds the scan input and functional loads together is followed to the scan input.
- ``scan_in[k]`` feeds chain k, and its last flop's QN drives ``scan_out[k]``, which the RTL ties low until then.
- Every clock gate's test enable (SE) is tied to ``scan_en``, so in shift mode every gate is open and each flop behind one shifts with its chain. Synthesis leaves SE tied low, and the scan stage joins it to ``scan_en``.

SDFH has only QN, so every chain inverts at each flop.
The floorplan check follows each chain from its input port to its output port, through repair buffers, and holds the chains to equal length.

Placement
~~~~~~~~~

Global placement is timing driven, at a target density of 0.62, with the regions above.
The placer raises the target to 0.63 to 0.69 where the free area is too small for 0.62.
Scan stitching, the moves of the clock muxes and the removal of the regions follow.
Every port then meets a buffer beside its pin, and the clock inputs and the constant test inputs (``scan_clk``, ``scan_en``, ``test_mode``), which the port buffering leaves out, get a BUFx12f each.
Repair leaves constant nets alone, so the case analysis on ``scan_en`` and ``test_mode`` is lifted for the repair at placement, which gives both their buffer trees, and later stages hold them constant again and keep the trees.
Repair of slew and load and two passes of setup repair come before detailed placement, all at the slow corner with ideal clocks and the functional constraints.
The first pass of setup repair takes a clock that starts far off as out of reach and stops early, and the second starts near the clock and sizes the weak repeaters left on the long buses.

Routing
~~~~~~~

Signals route on M2 to M7, with M1 for pin access only, and clocks on M4 to M7.
The global router keeps back 20 % of the tracks on M2 and M3, which reach the cells' pins, and 10 % on M4 to M7, since over the SRAMs M6 is the only east-west layer.
It runs up to 50 rounds against overflow and may end with some, so that its congestion report is written.
Wires taken from the global route are longer than the placement's estimate, so the design is repaired again on global route parasitics (slew and load, setup, then hold at both corners).
It is then legalised and routed again in full, because an incremental route of the changed nets left five times the overflow.
The detailed route repeats that global route, which the database does not keep, and repairs antennas with diodes for up to three rounds.
It does not wait for a global route without overflow, and the route check holds the overflow, DRC and antenna counts to the list of pending misses.
Hold is repaired with a 10 ps margin, after the tree and again on global route parasitics, because with 5 ps ``core_clk`` hold came out at -0.9 ps after routing.

.. list-table:: Results by stage, flow run of commit 6e1be6d, setup at the slow corner, hold at both corners
   :header-rows: 1

   * - figure
     - value
   * - placed cells and cell area after placement, taps left out
     - 76,686, 15,300 um2
   * - utilisation after placement, cells, taps and SRAMs over the core
     - 65.5 %
   * - worst setup slack at placement, ``core_clk``, ``tx_clk``, ``emu_clk``
     - +45.7 ps, +105.7 ps, +265.5 ps
   * - worst setup slack at placement, ``rx_clk0`` to ``rx_clk7``
     - +96.8 to +225.9 ps
   * - overflowing gcells, first and second global route
     - 1, 4
   * - worst setup slack on the last global route, ``core_clk``
     - -1.5 ps (one end)
   * - worst setup and hold slack after routing, extracted, ``core_clk``
     - +33.3 ps, +2.4 ps
   * - placed cells after routing, taps and fill left out
     - 83,120
   * - router DRC and antenna violations
     - 0, 0

Every SRAM is clocked by ``core_clk`` and has typical views only, so the ``core_clk`` figures are estimates.
After routing every clock meets setup and hold.

The one overflowing gcell of the second global route is one track over the reserved capacity on M6 (14 against 13), with raw tracks still free.
It lies in the deskew region near its east edge (x = 282 um, y = 44.7 um), among nets of the deskew unit.
The detailed route ends without DRC violations, and the antenna check finds none.
