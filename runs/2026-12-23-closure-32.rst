Closure at 32 tracker entries
=============================

The routed block of commit 8af5954 had 112,012 placed cells at 128 tracker entries, 37 % over the planned 82,000, and its ``core_clk`` tree, left to the builder, came within a few picoseconds of 380 ps and moved by up to 30 ps from one placement to the next.
These runs rebuilt the block at 32 entries on a new outline and replaced the top of the ``core_clk`` tree with a designed trunk.
Clock figures are from ``make check-clocks`` on the final database and its SPEF unless marked as tree-stage estimates.

Size
----

Synthesis at 32 entries with the old clock-gate setting gave 71,919 cells, 3,979 of them clock gates of five or six bits each.
Synthesis sizes a gate's fan-out by the drive of the one gate cell that it may use (ICGx1), and that, not the RTL, split every register bank.
With banks of up to 32 bits behind one gate, and the buffers behind a gate left to layout, it gives 989 gates and 69,272 cells (commit e552862); the tree stage copies a gate only where its flops lie more than 20 um apart or number more than 16 (858 copies).

.. list-table:: Placed cells by class, routed layout (``make cell-classes``)
   :header-rows: 1

   * - class
     - 128 entries, commit 8af5954
     - 32 entries, commit 6e1be6d
   * - flops
     - 32,884
     - 27,413
   * - clock gates and copies
     - 5,188
     - 1,847
   * - clock tree, SRAM clock and scan clock buffers
     - 1,037
     - 909
   * - hold buffers and delay cells
     - 13,067
     - 4,619
   * - repair buffers and port buffers
     - 10,584
     - 8,023
   * - logic rebuilt by repair
     - 5,303
     - 1,424
   * - lockup latches and ties
     - 163
     - 168
   * - other logic
     - 43,815
     - 38,746
   * - placed, SRAMs, taps and fill left out
     - 112,012
     - 83,120

The hold cells added by each repair, at 32 entries:

.. list-table::
   :header-rows: 1

   * - repair
     - buffers only (commit 42ac3ec)
     - with delay cells (commit 6e1be6d)
   * - functional, tree stage
     - 2,892
     - 1,503
   * - shift
     - 1,834
     - 945
   * - capture
     - 163
     - 146
   * - functional, on global routes
     - 2,114
     - 1,773

Most functional hold cells sit on the inputs of the SRAMs, whose views ask about 50 ps of hold at every corner; tracing the hold chains of the flow run of commit f524b53 found 832 ending on SRAM write-data pins, 3,035 on flop D pins and 1,057 on scan inputs.
The delay cells (HBnxp67), which the platform bars everywhere, do the work of two or three buffers each, so hold repair now may use them.
Stitching the flops of one clock gate one after another took the shift-mode hold buffers from 2,394 to 1,834 before the delay cells came in.
The 1,120 placed cells over the planned 82,000 lie mostly in the repair and port buffers of the long buses and in the hold cells.
By unit, the lanes with their deskew FIFOs (26,171 synthesized cells) and the transmitter (15,619) are the largest, the tracker now 5,987.

Core clock trunk
----------------

.. list-table:: Trials, insertion min to max (skew) in ps
   :header-rows: 1

   * - run
     - change
     - ``core_clk``, tree stage estimate
     - ``core_clk``, routed
     - ``scan_clk`` in shift, routed
   * - a
     - builder from the mux, as at 128 entries
     - 378.6 to 436.4 (57.8)
     - not routed
     - not routed
   * - b
     - trunk of 8 taps behind a centre buffer, builder below
     - 359.5 to 428.1 (68.7)
     - not routed
     - not routed
   * - c
     - 16 taps, repeaters every 70 um, BUFx2 delay stages in front of early taps
     - 343.9 to 409.8
     - 355.7 to 399.9 (44.2)
     - not checked
   * - d
     - root drives the quarter-point buffers directly (two levels fewer)
     - 323.8 to 368.9 (45.1)
     - not routed
     - not routed
   * - e
     - quarter-point buffers drive the 16 taps
     - 304.2 to 355.0 (50.7)
     - 330.3 to 380.7 (50.4)
     - not checked
   * - f
     - own leaves below the taps in place of the builder, gate and register leaves apart
     - 271.7 to 332.7 (61.0)
     - 298.8 to 363.4 (64.6)
     - not checked
   * - g
     - gates sized by flops from x1, SRAM clocks aimed 12 ps early, straggler gates resized
     - not kept
     - 302.3 to 359.6 (57.2)
     - 304.5 to 384.0 (79.5)
   * - h
     - scan branches of BUFx24 every 90 um on the trunk's rule, far branches from the port buffer
     - 
     - 299.7 to 356.7 (57.0)
     - 307.9 to 377.7 (69.7)
   * - i
     - stragglers of under four flops join their neighbour's gate copy; east regions at 56 %
     - 
     - 295.9 to 355.6 (59.7)
     - 301.8 to 364.7 (62.9)
   * - j
     - at most eight register leaves on one delay stage
     - not kept
     - 303.9 to 344.8 (40.9)
     - 302.6 to 361.7 (59.1)
   * - k
     - tap-net domains of the scan clock (tx, emu) matched against the core's estimate itself (commit f524b53)
     - not kept
     - 301.7 to 344.4 (42.7)
     - 310.9 to 359.4 (48.6)
   * - l
     - delay stages amid their leaves; scan chains by gate group (commit 42ac3ec)
     - not kept
     - 304.6 to 352.1 (47.5)
     - 303.4 to 360.8 (57.3)
   * - m
     - delay cells for hold; east regions at 52 % (commit 6e1be6d)
     - 277.3 to 322.0 (44.7)
     - 302.5 to 345.0 (42.5)
     - 312.7 to 366.5 (53.7)

   * - n
     - slew repair after each hold repair, shift and capture hold margin 12 ps (commit b46707c)
     - not kept
     - 302.5 to 345.0 (42.5)
     - not kept
   * - o
     - clock gates strengthened until their edge at SS is within 40 ps (commit 432d821)
     - not kept
     - 299.9 to 341.1 (41.2)
     - 310.9 to 359.9 (49.0)
   * - p
     - emu_clk and tx_clk muxes on the scan clock's port buffer, shift and capture hold margin 16 ps (commit 641e10d)
     - not kept
     - 301.3 to 344.7 (43.4)
     - 317.4 to 369.9 (52.5)
   * - q
     - shift and capture hold repaired again after the global route stage (commit bda8e3f); sign-off slack and electrical pass, setup +61.2 ps, hold +10.4 ps
     - not kept
     - 302.2 to 344.9 (42.7)
     - 314.9 to 371.4 (56.6)

The builder's own tree (a) zigzagged: its second buffer stood at the south edge, 87 um from its root, and every level cost about 50 ps.
Every trunk stage costs 30 to 40 ps at SS whatever its wire, so the gains came from fewer stages (c to e), from leaves in place of the builder's three or four levels below a tap (f), and from balancing what the leaves leave uneven: free against gated registers, stragglers on x1 gates, and the register leaves of one dense tap on one delay stage (g to j).
Sizing each leaf to its registers' mean was tried after f and dropped: resizing a leaf changed its tap's load, and the spread of leaf means grew from 48 to 63 ps in six rounds.
The scan branches of the end lanes, six BUFx16f stages from the branch root, came 40 ps after the core; from the port buffer, with BUFx24 stages on the trunk's rule, they meet it (h).

From run j on, the designed trunk held the latest ``core_clk`` arrival between 341 and 352 ps over seven runs and six placements (j and k share one), against 381 to 436 ps for the builder.
The tree-stage estimate puts the trunk about 25 ps early, since it takes every clock wire as M5.

Sign-off of run m
-----------------

The whole sign-off run of commit 2c88759 (the layout of run m) failed two items and passed every other that had ended when it was stopped:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 6 pins over; worst hold19571/Y 0.4902 ns (at most 0.32)
   FAIL  slack        52 of 54 items passed
         fail hold/shift/FF: -0.004307 ns, u_host.u_req_fifo.mem[1][18]$_DFFE_PP_/QN to u_host.req_data[18]$_DFFE_PP_/D; 2 of 57784 endpoints miss

- The slew misses were delay cells that hold repair had put far from their loads (an SRAM write-data input 78 um away). Each hold repair is now followed by a slew repair with buffers (run n), which leaves 26 ps of slew slack at SS.
- The two hold misses in shift and capture came from the 8 ps margin of those repairs; it is now 12 ps (run n).
- Its figures also gave 64.4 ps of clock-pin slew at TT, against sign-off's 60 ps for ASAP7, on clock gates whose flops lie far apart; the run was stopped before its clock check, and the gates are now strengthened until their edge is within 40 ps at SS on estimated wires (run o). After routing the worst clock pin sees 57.8 ps at SS.

The whole sign-off run of commit 432d821 (run o) then passed electrical and every other item that had ended, and failed hold in shift and capture at FF on three ends:

.. code-block:: text

   FAIL  slack        52 of 54 items passed
         fail hold/shift/FF: -0.007633 ns, u_host.u_req_fifo.mem[1][240]$_DFFE_PP_/QN to u_host.req_data[240]$_DFFE_PP_/D; 3 of 57784 endpoints miss

The host request FIFO is written on ``emu_clk`` and read on ``core_clk``; in shift both run on the scan clock, and the ``emu_clk`` registers came up to 25 ps after the core's, since their mux hung on the small tap behind the port buffer.
Run p hangs the ``emu_clk`` and ``tx_clk`` muxes on the port buffer itself and repairs shift and capture hold to 16 ps, which takes the worst ``emu_clk`` arrival in shift to 369.9 ps against the core's 364.0 ps and adds 431 hold cells in shift.

The whole sign-off run of commit 641e10d (run p) failed hold again in shift and capture, at TT and FF, on four other ends:

.. code-block:: text

   FAIL  slack        50 of 54 items passed
         fail hold/shift/FF: -0.034653 ns, gen_lane[3].u_lane_rx.u_elastic_buffer.mem[3][31]$_DFFE_PP_/QN to gen_lane[3].u_lane_rx.word_data[31]$_DFF_P_/D; 4 of 57784 endpoints miss

These ends had met hold at the scan clock stage.
The repair on global routes that follows works in functional mode, where the lane buffer's storage and its core-side word register are in different domains, and on this path it took out or sped up the shift repair's cells (it removed 122 buffers and resized 3,169 cells in run p).
Run q repairs shift and capture hold once more in a stage of its own after the global route stage (61 cells in shift).

Global route overflow
---------------------

.. list-table::
   :header-rows: 1

   * - attempt
     - overflowing gcells after repair
     - where
   * - east regions at 60 %, delay stages at the tap (run h)
     - 9 to 14
     - x = 276 to 298 um, the response region's west end
   * - the densest tap's four delay stages and 32 leaf nets moved amid their leaves (run l)
     - 2 to 5
     - one gcell column at x = 287.3 um
   * - east regions at 52 % of their free rows, from 56 % (run m)
     - 4 to 6
     - x = 249 to 277 um, y = 33 to 40 um, the seam of the deskew unit and the response side
   * - delay cells for hold (run m)
     - 4
     - as above
   * - routability-driven global placement, on commit ed41773 (run r)
     - 4 before repair, 6 after
     - x = 244 to 277 um and 352 um, y = 37 to 46 um, under the pin edges of the response SRAMs; one inside the pin edge of the fifth response data SRAM
   * - M6 straps at 10.8 um instead of 5.4 um, on commit ed41773 (run s)
     - 2 before repair, 3 after
     - x = 244, 276.5 and 325 um, y = 38 to 45 um, on M2 and M4 under the pin edges of the response SRAMs

Every overflowing edge is one track over, horizontal, in the middle band under the response group's first SRAMs, where the 544-bit flit enters the response side from the deskew unit.
The middle band is 30.51 um high at 32 entries (113 rows), against 35.37 um at 128, since the lane and SRAM bands keep their heights in a smaller core.
The detailed route leaves no marker.

Run r asked the placer to spread cells where its own route estimate ran short.
It did not help, and it cost timing and skew at the global route stage (``core_clk`` setup 23.0 against 36.7 ps, hold 11.6 against 23.9 ps, skew 59.0 against 47.5 ps), so it was not landed.
Its overflowing gcells lie where the other runs put them, at the mouths of the response group's pin channels and at their SRAMs' pin edges, which the middle band's horizontal routes must reach.

Run s halved the M6 straps of the core grid, since three of the four overflowing edges of run q were horizontal and one of them on M6, where each strap pair blocks about a tenth of the tracks.
M6 then had no overflow, and setup at the global route stage rose from 36.7 to 54.0 ps, but three edges on M2 and M4 stayed, again just under the pin edges of the response SRAMs.
The placed cells there are no denser than elsewhere along the top of the middle band (52 to 64 % in 5 um columns of the release layout), so the demand comes from the SRAM nets that converge on each pin channel, not from the cells beside it.
The change was not landed, because it did not clear the overflow and the release had been built from run q's layout.

The overflow stays listed in ``signoff/pending`` with this cause.

What was not done
-----------------

- The estimate at the tree stage was not made to match the routed clock (M5 for every clock wire); the trunk was judged on routed runs.
- The functional hold cells on the SRAM inputs were not cut further: an earlier SRAM clock would help hold and the read paths, but the SRAM clock pins count in the domain's skew.
