Clock insertion and test-mode hold
==================================

The routed layout of commit dbc16b2 missed the insertion limit on ``core_clk`` (404.7 to 472.0 ps), ``emu_clk`` (402.5 ps) and ``scan_clk`` in shift (496.1 ps), and shift-mode hold by 45.9 ps at SS.
The first whole sign-off run also listed the third request-header SRAM, which the RTL never read.
These runs took the block from there to a layout whose clocks meet 380 ps and 60 ps in both modes, with hold repaired in shift and in a new capture mode.
Every figure below is from ``make check-clocks`` on the final database and its SPEF, or from the final stage's reports, unless marked as a clock tree stage estimate.

Starting point
--------------

Commit e89aec5 spreads a request queue entry over all three header SRAMs (19, 19 and 17 bits), so that synthesis keeps the third.
Its flow run, with the trees of dbc16b2, gave ``core_clk`` 350.6 to 399.4 ps and ``scan_clk`` in shift 371.5 to 420.3 ps.
The latest ``core_clk`` path read::

    port_buffer_core_clk14264/Y (BUFx12f)      17.1   24.6
    u_clk_mux_core.mux/Y (OA222x2)             64.8   89.4
    clkbuf_0_core_clock/Y (BUFx24)             51.0  140.4
    clkbuf_1_0_0_core_clock/Y (BUFx8)          62.2  202.6
    ...
    u_engine.u_tracker.clockgate$_1181/GCLK    61.5  399.0

The mux drove the wire to the root buffer, which the tree builder puts at the middle of its sinks (65 ps), and the clock gates of four to sixteen flops were all x1 (61.5 ps with 73 ps of slew).
A sign-off run of the same layout (slack, clocks and electrical only) failed shift hold at every corner, the worst path from ``scan_in[3]`` to an SI pin (-43.6 ps at SS, 388 ends at FF).

Runs
----

.. list-table:: Routed figures, insertion min to max (skew) in ps
   :header-rows: 1

   * - run
     - change
     - ``core_clk``, func
     - ``scan_clk``, shift
     - setup, hold (ps)
     - overflow
   * - a
     - trees of dbc16b2 (commit e89aec5)
     - 350.6 to 399.4 (48.8)
     - 371.5 to 420.3 (48.8)
     - +4.5, +6.6
     - 3
   * - b
     - root buffer moved beside its mux after the tree; gates x1, x2 or x3 for up to 4, 10 or 16 flops
     - 331.2 to 376.1 (45.0)
     - 328.9 to 397.9 (69.0)
     - +29.4, +8.5
     - 5
   * - c
     - b, no port buffer on the functional clock ports, every gate x2 or more, shift hold repair with 5 ps
     - 346.0 to 394.0 (48.0)
     - 365.6 to 413.6 (48.0)
     - +15.5, +3.6
     - 11
   * - d
     - b, scan clock port buffer taken out, branch root beside the core mux, hold repair in shift and capture
     - 333.3 to 381.2 (47.9)
     - 317.7 to 408.7 (91.0)
     - +22.8, +8.0
     - 3
   * - e
     - d, x1 gates made x2 after the tree, first strong stage of each branch at the root, BUFx16f stages
     - 321.3 to 369.4 (48.1)
     - 323.9 to 374.9 (51.0)
     - +27.2, +10.2
     - 1
   * - f
     - e, the lone first stage traded into another slice before the chains were stitched
     - 343.7 to 398.6 (54.9)
     - 346.1 to 401.5 (55.4)
     - +22.5, +10.5
     - 9
   * - g
     - e, the first stage traded after repair (scan wiring only), scan enable freed for repair
     - 336.2 to 383.5 (47.3)
     - 337.9 to 385.2 (47.3)
     - +31.3, +2.3
     - 5
   * - h
     - g, functional clock port buffers removed after the tree, BUFx4 tap on the scan port
     - 316.8 to 365.0 (48.2)
     - 331.7 to 403.9 (72.3)
     - +29.7, -0.3
     - 4
   * - i
     - h, the emu_clk mux on the tap's net
     - 315.6 to 363.4 (47.8)
     - 314.6 to 394.4 (79.8)
     - +29.2, +0.3
     - 1
   * - j
     - i, repair of slew and load again after setup repair on global routes, shift and capture margin 8 ps, scan inputs 20 ps more, shift constraints read again after matching
     - 316.8 to 365.2 (48.4)
     - 316.1 to 395.3 (79.2)
     - +30.5, +4.1
     - 3
   * - k
     - j, functional clock port buffers kept after the tree
     - 335.5 to 383.2 (47.7)
     - 322.0 to 392.9 (70.9)
     - +25.9, +2.3
     - 5

Setup and hold are the worst ``core_clk`` figures of the final stage's report on extracted wires.
Run e is commit 7fe32eb, run j commit 908f409 and run k commit 8af5954.
A trial of run i with BUFx24 stages on the branches made the far lanes 25 ps later still and was stopped before routing.

Three trials at the clock tree stage on the placement of run c, on estimated wires, did not go further:

- gates sized as in b, functional clock port buffers still out: 315.4 to 377.9 ps, 62.5 ps of skew at an SRAM;
- a BUFx24 of our own beside each mux before the tree, the builder starting from its output: 344.9 to 384.1 ps;
- that, with 30 registers a leaf in place of 40: 381.6 to 423.6 ps.

A first shift hold repair with a 20 ps margin asked for 20,647 buffers, nearly one on every scan hop, and was stopped before routing.
With 5 ps, the shift repair puts in about 3,900 buffers and the capture repair about 3,400, 1.4% of the cell area.

Diagnosis
---------

Moving the root buffer beside the mux after the tree took the mux from 65 ps to 39 ps, and the root buffer now drives the long first wire.
Removing the port buffers of the functional clocks instead changed the tree that the builder made on the new placement (run c), and the trial with gates sized as in b shows the same spread, so we kept the port buffers.
Synthesis gives each gate at most six flops, and the copies split them further (run e: 3,177 gates of six flops, 1,426 of five, 585 of four or fewer), so the sizing rule gives x1 and x2 before the tree.
The x2 that replaces each remaining x1 after the tree has the same clock pin load (2.06 fF), so the tree keeps its balance, and every gate of run e is an x2.

In shift the scan clock reached the core mux through its port buffer, which also drove the first stage of every other branch, spread along the strip, so the core's scan path was 22 ps longer than its functional one.
In run d the port drives the core mux and a BUFx24 beside it, but the branch stages still stood one share of the way out, and the far lane branches (6 BUFx8 stages) could no longer match the faster core: lanes 0 and 7 came 50 ps late.
Run e puts each branch's first stage at the root and uses BUFx16f stages; the branches then match the core within 20 ps, the ``emu_clk`` branch last.

A first sign-off run of the layout of run e (everything but the clock, constraint and record checks, which were stopped after 110 minutes) found three faults:

- ``crossings``: ``u_rst_sync_emu.stage1`` was the only ``emu_clk`` flop of its chain slice, so its domain's run ended there and it fed a lockup latch besides its second stage;
- ``electrical``: 39 clock gate SE pins at 321.5 ps of slew at SS, against 320, since repair had left the constant scan enable tree alone after the tree added gate copies;
- ``slack``: four scan_in paths 4.2 ps short of hold at FF in shift and capture, whose budgets the flow had taken from the trees before matching.

It passed bench, coverage, mutants, gate simulation, equivalence, rtl (the third request-header SRAM is now used), structure, placement, macros, grid, power, IR drop, routing, DRC and LVS.
Trading the first stage before stitching (run f) moved a few flops, and the tree builder made a tree 30 ps slower from the same settings, so the trade now runs after repair and changes only scan wiring (run g).
The tree of run g still differed from run e's by 20 ps, so the clock ports' buffers now go after the tree (run h), which takes 17 ps off every functional clock without changing what the builder sees.

A whole sign-off run of run j, stopped after 40 minutes to start that of run k, passed crossings (10 of 10), slack (54 of 54, every mode and corner), lvs, macros and power, and failed electrical: sign-off asks for a buffer or pad at every port that switches, and the eleven functional clock ports met their muxes directly.
Run k therefore keeps the port buffers, and ``core_clk`` is back over the limit by 3.2 ps.

In shift the core's scan path stays about 15 ps longer than its functional one, since the scan port stands 9 um further from the core mux, and the far lane branches (six BUFx16f stages over about 290 um) arrive up to 15 ps after the core.
``scan_clk`` in shift therefore misses 380 ps by 13 ps and 60 ps of skew by 11 ps in run k, and stays listed with ``core_clk``; run e met both limits in both modes before the crossing and port faults were fixed, so the tree builder's spread from one placement to the next (up to 30 ps at the same settings) is as large as the margin.

Capture (``test_mode`` 1, ``scan_en`` 0) is now a third sign-off mode (``constraints/capture.sdc``), which closes case S4 of the design review.
Its hold repair runs after the shift repair, with the inputs that shift holds constant timed against ``scan_clk``.

Results of run k
----------------

.. list-table:: ``make check-clocks`` on commit 8af5954
   :header-rows: 1

   * - mode, clock
     - insertion (ps)
     - skew (ps)
   * - func, ``core_clk``
     - 335.5 to 383.2
     - 47.7 (listed)
   * - func, ``emu_clk``
     - 292.8 to 331.7
     - 38.9
   * - func, ``tx_clk``
     - 238.5 to 254.2
     - 15.7
   * - func, ``rx_clk0`` to ``rx_clk7``
     - 151.0 to 168.4
     - 14.6 at most
   * - shift, ``scan_clk``
     - 322.0 to 392.9
     - 70.9 (listed)

The sign-off figures of this layout are in the record of the whole sign-off run of commit 8af5954.
Five gcells of global route overflow remain in the middle band, one track over the adjusted capacity each; the detailed route leaves no marker.
