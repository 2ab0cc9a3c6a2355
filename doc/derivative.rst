``kyoton_spa_128`` is the block of the 1.x line, ``LINK_ERRORS`` included, at the planned 128 tracker entries, which keep the host stream full against the expander's 1 us.
It goes on a chip whose floorplan gives it a deeper strip: the PHY and its lane pitch to the south are the same, and the transactor fabric's boundary lies at the derivative's north edge.
Clocks, modes, ports, port budgets, the constraints of each mode, the clock limits, the Gray bus limits, the SLVT cap and the IR limit are those of ``kyoton_spa``.
The level is built beside the 1.x line, which keeps building and signing off from the same commit.

Sources
~~~~~~~

The derivative is a layer over the project's sources, and no file of the 1.x line changes:

- ``scripts/derivative_sources.py`` copies the project's sources (``rtl``, ``tb``, ``tests/unit`` and the design file), applies the derivative's own patches (``derivative/*.patch``, none so far), and gives the top (``kyoton_spa.sv``) and the bench top a default of 128 entries, since sign-off elaborates the top with its default parameters and the bench may not override them. It also writes the derivative's design file, whose paths run from the project's root.
- ``flow/settings_128.tcl`` reads the frozen settings and overrides the outline, the regions, the clear boxes under the response SRAMs' channels, the spare cells and, through a procedure that the clock stages call after the frozen clock settings, the core clock trunk.
- The stage scripts run as generated copies in the derivative's build folder, whose ``settings.tcl`` reads that file. The grid stage's copy also places the spare cells (``flow/spares.tcl``). ``derivative/flow/scan_ends.patch`` changes one copy: repair had rebuffered a synchronizer's scan output with a pair of inverters, which the frozen script follows only for buffers, and the first placement stopped there (``u_rst_sync_tx.stage1 carries its chain on 0 pins``). ``derivative/flow/scan_hold.patch`` has the scan hold stage repair the host request inputs in capture mode with 20 ps more margin, as the frozen stage does for the scan inputs in shift, since sign-off read them 20 ps under the repair's estimate.
- ``signoff/kyoton_spa_128.toml`` is the ECO's configuration without its ``[frozen]`` table and ECO goals, on the derivative's files and the locked limits of ``kyoton_spa_128``.

The RTL's top stays ``kyoton_spa``, and so does the routed layout that sign-off judges.
The hand-off names the cell ``kyoton_spa_128``: the views come from a copy of the routed layout read back from its DEF under that name, and the GDS is the routed GDS with its top cell renamed.

Synthesis at 128 entries
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Synthesis at 128 entries, slow corner, clock gates on
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - area with SRAMs (um2), synthesis
     - area with SRAMs (um2), cell outlines
   * - frozen RTL (synthesis table under Size)
     - 84,393
     - 32,884
     - 30,978
     - not measured
   * - 1.1 sources (``LINK_ERRORS``), derivative
     - 84,208
     - 32,959
     - 30,958
     - 31,372

The derivative has 75 more registers (the counters and their snapshot) and 185 fewer cells; synthesis shares more logic in the patched host request path.
The outline is sized, as the 1.x outline was, from the cells' LEF outlines, which the placement and the floorplan check count: 15,481 um2 of cells and 15,891 um2 of SRAMs.
Synthesis reports 414 um2 less, the eleven clock muxes among the difference.

Outline
~~~~~~~

.. list-table:: Outline of the derivative
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - core area needed
     - 52,286 um2
     - 31,372 / 0.60
   * - core
     - 542.16 x 96.66 um (52,405 um2)
     - the 1.x width, and the smallest even number of rows that holds it: 357.2 rows, so 358
   * - die
     - 544.32 x 98.82 um (53,790 um2), 5.51:1
     - 1.08 um margins; within the specification's 56,000 um2
   * - starting utilisation
     - 59.9 %
     - cells and SRAMs over the core
   * - lane pitch
     - 68.04 um
     - unchanged, so the south pins keep their places
   * - north pins
     - at their 1.1 x positions, 0.3 um inside the north edge
     - the request pins span 2 um to the 1.1 request side's east edge less 2 um (94.47 um)

The strip grows north only, by 8.1 um, and the fabric's boundary moves with the north edge.
``make derivative-check-pins`` holds every pin to the 1.1 layout's layer, x and distance from its own edge (1,103 pins), and rejects a layout with one pin moved by one M5 track.

Floorplan
~~~~~~~~~

The bands keep their 1.x order and the SRAM row its 1.x places.
The middle band is 38.61 um deep (143 rows) against 30.51 um.

.. list-table:: Bands of the derivative, y in um from the die's south edge
   :header-rows: 1

   * - band
     - y
     - contents
   * - lane slots
     - 1.08 to 15.66
     - as in 1.x
   * - middle band
     - 15.66 to 54.27
     - request side, tracker with the head box, and east of it the deskew unit, the response side and the transmitter
   * - SRAM band
     - 54.27 to 97.74
     - the 29 SRAMs at their 1.x x places, the tracker's part in the lower 16.2 um of the gap

The tracker is four times its 32-entry size, and the regions are laid out so that it stays compact at the centre, its lookup from the response side stays short, and the response SRAMs' nets drop into their own unit:

- The request side keeps the 1.1 layout's east edge (96.47 um), so that the request pins above it keep their places.
- The tracker takes the band from there to the deskew unit, and the lower 60 rows of the SRAM gap. At the first placement it also took the whole gap, and its clock gates placed high in the gap drove registers in the band 25 to 40 um away; the latest ``core_clk`` arrival (380.1 ps on global routes) was at such a register.
- The two copies of the head's line and type stand in a 9.72 x 7.02 um box at the middle of the tracker's band part, each copy driving the comparators of its half of the entries.
- East of the tracker the deskew unit, the response side and the transmitter share the band at one density. The response side takes its upper part under its own SRAMs, the deskew unit the lower part beside the lane slots, and the transmitter the rest to the east. In the 1.x order, side by side, the response side was 87 um wide under a 186 um SRAM group, so the nets of its outer channels ran along the band to it.

The regions are sized from the cell table, at the floorplan stage, by the synthesized area of each unit:

.. list-table:: Regions at 128 entries, synthesized area and density
   :header-rows: 1

   * - region
     - synthesized cells (um2)
     - region (um2)
     - density
   * - request
     - 1,180
     - 3,683
     - 32 %
   * - tracker
     - 3,871
     - 6,628
     - 58 %
   * - deskew
     - 1,077
     - 1,895
     - 57 %
   * - response
     - 1,622
     - 2,879
     - 56 %
   * - transmit
     - 2,980
     - 5,215
     - 57 %

At 65 % the tracker would need 5,956 um2; its region leaves it 672 um2 over that.

SRAM channels
^^^^^^^^^^^^^

The SRAM row's width is fixed: the west group (214.11 um), the gap (24.95 um), the response group (186.35 um) and the replay stacks (116.53 um) fill the 542.16 um core.
One channel width serves all twelve channels in the frozen macro stage, so each um added to it takes 12 um from the gap, and 2.16 um would close it.
The channels stay 10.8 um wide, which their pin counts allow:

- A pair of response data SRAMs has 278 signal pins on M4 along its two 42 um edges.
- Down the channel, M3, M5 and M7 offer about 750 vertical tracks in 10.8 um (0.036, 0.048 and 0.064 um pitch), less the two M5 straps, against 278 nets.
- The crowding is where the nets turn along the band. The band's rows offer about 35 horizontal tracks per um of height (the router's adjusted capacity, 20 in a 0.57 um gcell), of which cells at 60 % leave about 14, so 139 nets to a side need about 10 um.

So the middle-band regions leave a clear box under each response channel, the channel's width and 2 um on either side (14.8 um) by 44 rows (11.88 um), and a strip of 8 rows (2.16 um) along the whole response group, where the rows just below the SRAMs' halo have the fewest free tracks.
These 934 um2 come out of the share of the three units east of the tracker, which then run at 57 % instead of 52 %.

Spare cells
~~~~~~~~~~~

The 1.x layout has no spare cells, so the 1.1 ECO needed new cells and new placement.
The derivative has 64 clusters on a grid over the lane slots and the middle band: 16 columns, two to a lane slot (33.9 um apart), and four rows, one in the middle of the lane band and three at a sixth, a half and five sixths of the middle band (12.9 um apart).
A cluster is one run of abutted RVT cells in one row, 5.5 um long: two each of INVx2, BUFx2, NAND2x1 and NOR2x1, and one each of AND2x2, OR2x2, AOI21x1, OAI21x1, AOI22x1, OAI22x1 and AO22x1, with a TIELOx1 that ties every input low.
The kit has no two-input mux cell, so the AO22x1 with one of the cluster's inverters on the select serves as one.
Outputs are left open.
The 1,024 cells (960 spares and 64 tie cells) are about 1 % of the placed cells.

Every point of the lane slots and the middle band lies within 17 um in x and about 7 um in y of a cluster, so a fix in the metal layers alone reaches a spare gate with at most about 25 um of new wire, shorter than most nets that the fix would touch.
A fix that needs a new register is not a metal-only change, because a flop needs a clock leaf and a place in a scan chain that the clock, scan and equivalence checks count, so there are no spare flops.

The grid stage places the clusters FIRM and marks the cells and their tie nets dont-touch, so placement, repair and the trees leave them where they are.
It writes the list of every spare cell with its master, place and orientation (``spares.txt`` in the build folder), and ``make derivative-check-spares`` holds the routed layout to that list: the same master, place and orientation, fixed, inputs on the cluster's tie net, outputs on no net.
It rejects a layout in which one spare cell has moved.
The project's checks that count or trace cells treat them as follows:

- SLVT share: the spares are RVT cells and count among all cells, so they lower the share by about 0.1 point.
- Utilisation (floorplan check): their area (about 95 um2) counts as placed cells.
- Floorplan and scan checks: they have no flop, so they belong to no chain.
- Equivalence: their outputs drive nothing, so they are outside every cone that the proof compares.
- Four-state start: it simulates the RTL, which has no spares.
- Clock check: no spare is clocked.

Clock trees
~~~~~~~~~~~

The trees are built as in 1.x, with these changes for the deeper strip and the larger tracker (the clock procedure of the settings file):

- The ``core_clk`` trunk ends in 32 taps instead of 16, 17 um apart. A tracker column holds up to 2,900 sinks against about 1,200 at 32 entries, and on global routes the registers of such a tap came 145 ps after the tap against about 90 ps elsewhere.
- An early tap gets a delay stage only when it is more than 20 ps ahead of the latest tap. A stage adds about 20 ps, so with the frozen 14 ps a tap 15 ps early ended after the latest one and set the insertion.
- A clock gate's cluster of two or three flops gets a copy of its own. Joined to its neighbour, it left the latest core register 32 um from its gate.
- A scan branch gets one strong stage for each started 105 um of way, not 90. The ``tx_clk`` mux lies 96 um from the scan clock's port on the deeper strip, and two strong stages brought its registers 40 ps after the core's; at 105 um no mux lies within 5 um of a step.
- A branch's delay stages are SLVT BUFx2 of about 16 ps (the RVT ones took about 30), and a branch takes one when it leads its aim by 9 ps, just over half a stage, so that it ends within half a stage of the aim.

The tracker keeps to the lower 16.2 um of the SRAM gap. With the whole gap its clock gates, placed high in the gap, drove registers in the band 25 to 40 um away; without the gap it ran at 74 % after placement and its clock wires detoured on the global routes.
The runs that led to each change are in the floorplan record of the derivative.

Results
~~~~~~~

The layout of this commit routes with no global route overflow and no router marker, meets setup at SS by 85.2 ps and hold at FF by 7.5 ps in func, 7.5 ps in shift and 1.0 ps in capture (sign-off's slack check), and holds every clock within 380 ps and 60 ps in all three modes.
Hold at FF stays below release 1.0's margins (10.4 ps and 11.2 ps): the scan hops set it, and a margin of 30 ps in shift took about ten times the hold buffers.
The README's table and the sign-off record of the derivative give the figures and the runs that made them.
