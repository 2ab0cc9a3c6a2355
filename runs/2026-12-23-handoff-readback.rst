Hand-off views and their read-back at a chip top
================================================

The views are now written into one hand-off folder, with timing models of the functional and shift modes at SS and FF, standalone constraints of all three modes and a manifest.
We developed and checked the step on the routed 128-entry database of commit 8af5954, before the 32-entry layout was routed; the record of the release run of commit ed41773 gives the same read-back on the views of the 32-entry release layout.

What was run
------------

- ``make views TRACKER_ENTRIES=128 VIEWS_FROM=<folder of that database>`` at commit d14466b, from a clean tree, in 4 min 56 s with the machine under other load.
- ``make check-chip-top`` on those views at commit 7d04d8c, in 30 s, and the bad-input targets ``check-handoff-sdc-bad`` and ``check-chip-top-bad``.

The step wrote 13 files, 548.3 MB in all, and the manifest recorded the commit and a clean tree::

    manifest: 13 files, 548.3 MB, commit d14466b0837b (clean tree), build/flow_entries128/handoff/manifest.json

Constraints read back alone
---------------------------

Each mode's written SDC was read alone in a fresh session on the hand-off's netlist and SS SPEF, with no helper and no project file.
Every read gave no message, and the endpoints and slacks matched the session that wrote the file:

.. code-block:: text

   SDC READBACK PASS: func: 74456 setup and 40336 hold endpoints match within 0.02 ps, read alone without a message
   SDC READBACK PASS: shift: 72853 setup and 72853 hold endpoints match within 0.00 ps, read alone without a message
   SDC READBACK PASS: capture: 73410 setup and 73410 hold endpoints match within 0.00 ps, read alone without a message

The timer's constraint check lists the eleven reset pins and the first stages of their synchronizers as unconstrained in the writing and the reading session alike, although both time those paths under their 600 ps maximum delays, and sign-off's constrained check passes them.

The bad input (``tests/cases/handoff_sdc_bad.sed``) puts a ``source`` of the sign-off helper back into the functional SDC and deletes lane 5's input delays, and the check rejects it::

    SDC READBACK FAIL: func: reaches outside the file on 1 line; 64 endpoints lost, 0 gained, 0 with other slack; the constraint checks differ in 68 lines

Two blocks at a chip top
------------------------

The top (``tests/cases/chip_top.v``) places one block for each expander port, shares ``core_clk``, ``emu_clk`` and the test pins, and gives each block its own lane clocks, resets and ports.
It is read from the hand-off's LEF and timing models in one fresh session for each of func and shift at SS and FF.
The LEF and the models agree on all 1,103 signal pins.
The top's constraints propagate every clock and put each port budget on the top's ports, moved by the block's mean insertion of its clock from ``kyoton_spa_clocks.csv``.
The block's own timing of the same port groups comes from its netlist and SPEF with the mode's hand-off SDC and the same BUFx4 port driver.

.. list-table:: Worst slack of each port group in ps, top (abstract) against the block's own timing
   :header-rows: 1

   * - group
     - check
     - SS, top
     - SS, block
     - FF, top
     - FF, block
   * - host request in
     - setup, hold
     - +1164.6, +65.9
     - +1115.5, +60.9
     - +1757.7, +25.2
     - +1730.3, +17.8
   * - host request out
     - setup, hold
     - +1719.1, +244.2
     - +1706.7, +202.6
     - +1995.7, +116.3
     - +1987.9, +95.8
   * - host response in
     - setup, hold
     - +909.4, +260.9
     - +860.3, +256.1
     - +1590.8, +122.4
     - +1563.3, +115.2
   * - host response out
     - setup, hold
     - +1201.7, +204.7
     - +1149.1, +149.7
     - +1754.5, +82.6
     - +1722.6, +52.3
   * - lane receive in
     - setup, hold
     - +219.9, +154.6
     - +195.4, +148.1
     - +381.5, +68.0
     - +365.4, +65.5
   * - transmit lane out
     - setup, hold
     - +199.3, +128.9
     - +181.8, +99.8
     - +347.8, +56.9
     - +338.5, +37.1
   * - resets in
     - setup
     - +464.7
     - +435.2
     - +518.7
     - +519.6
   * - scan in, shift
     - setup, hold
     - +3560.7, +67.8
     - +3495.2, +70.1
     - +3705.5, +22.6
     - +3665.5, +22.9
   * - scan out, shift
     - setup, hold
     - +3453.8, +155.8
     - +3422.9, +93.3
     - +3663.1, +64.6
     - +3644.6, +25.1

Both blocks give the same figures.
All 68 paths of the top are constrained and meet their budgets::

    CHIP TOP PASS: 68 paths in 4 sessions, worst setup 199.33 ps (func slow u_port0 transmit_lane_out), worst hold 22.63 ps (shift fast u_port0 scan_in); the abstract reads at most 65.46 ps better than the block (shift slow scan_in setup)

The abstract reads better than the block's own timing in nearly every group, by up to 65.5 ps on setup and 62.5 ps on hold (scan outputs in shift at SS, 155.8 ps against 93.3 ps).
Part of it is the mean insertion, which lies midway between the block's early and late clock arrivals, where the block's reference register takes its early or late arrival as the check needs. With 5% derates that is about 15 ps on a 300 ps tree.
The rest lies in the models themselves, and we have not traced it further.
The chip should therefore sign off its port paths flat, with the hand-off's netlist, SPEF and constraints, or keep at least these margins on top of the abstract.

The bad input (``tests/cases/chip_top_bad.sed``) deletes the host stream's input delays and gives the transmit lanes 400 ps more output delay than the block's budget, and the check rejects it, among its other lines::

    fail: func slow: u_port1 host_request_in setup: unconstrained, no path
    fail: func slow: u_port0 transmit_lane_out setup: misses by 200.67 ps
    CHIP TOP FAIL: 12 faults in 1 sessions

What the read-back does not cover
---------------------------------

- It is not flat timing. Each block is one timing model, the top has no wires or clock tree of its own, and the clocks reach the blocks' pins through the port drivers alone.
- The functional model cannot carry the bounds on the scan inputs, which end at SI pins inside the block, so the top leaves the 32 scan input pins untimed in functional mode. Shift mode times them.
- Capture has constraints but no timing model, and the read-back does not time it at the top.
- A reset's bound at the top is 600 ps less the mean insertion of its domain, while the model counts the insertion of that reset's own first synchronizer stage.
- Every SRAM has a typical-only view, so the ``core_clk`` figures, and the port paths that pass near SRAMs, are estimates.
- The SS and FF SPEF come from the kit's one set of extraction rules.
- These are the 128-entry views. The 32-entry layout has a new outline and will give other figures, which the main flow records when it writes the release's views.
