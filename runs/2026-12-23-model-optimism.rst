Timing models read better than the block
========================================

At the chip top the hand-off's timing models read port paths up to 64.5 ps better than the block's own timing of the same paths (record of the release run of commit ed41773).
We traced the difference one port group at a time on the release layout, which ``build/flow`` holds unchanged (``final.odb`` SHA-256 ``9be2b9f5...38bcf4df``), and removed it at its causes.
Only the views and the chip top changed: the constraints, SPEF, netlist and LEF of the hand-off are the same bytes as in release 1.0, and so are the block's own slacks below.

What was run
------------

- ``make views LAYOUT_FROM=build/flow`` and ``make check-chip-top LAYOUT_FROM=build/flow``, first before the fixes, which gave the timing models and constraints of release 1.0 byte for byte and the same read-back as the release run, then with the fixes below (3 min 20 s and 30 s).
- Path reports of one group at a time, in the chip top's session and in the block's session (``scripts/chip_top_timing.tcl`` and ``scripts/block_port_timing.tcl`` with ``report_checks -format full_clock_expanded``).
- The shift model at SS written in one session with the mode's derates, with derates of 0.8 and 1.2, and with single late derates of 1.2 on data, on clocks and on cells.
- ``make check-chip-top-bad`` and ``make check-chip-top-model-bad`` on the corrected views.

Causes
------

The scan outputs in shift at SS showed both causes on one path.
For ``scan_out[4]`` the model's early arc from ``scan_clk`` was 515.8 ps, while the block's own early path from its clock pin came to 488.9 ps with the derates and to 514.6 ps without them:

.. code-block:: text

   top:    8.95  ^ u_port0/scan_clk (kyoton_spa)
         524.74  ^ u_port0/scan_out[4] (kyoton_spa)       model arc 515.79
         304.90    output external delay                 -T, mean arrival
   block:  4.18  ^ scan_clk (in)
         493.07  ^ scan_out[4] (out)                       early, derated
         343.04  ^ u_engine.u_tracker.head_line_lower[24]$_DFFE_PP_/CLK   late, reference register
          -5.35    clock reconvergence pessimism

- **No derates on the model's output arcs.** The layout tool's timing model derates its setup, hold and pulse-width checks but writes every clock-to-output arc, and the clock tree delays, as if there were no derates. Models written with derates of 0.95 and 1.05 and of 0.8 and 1.2 differed only in the checks of the scan inputs and the pulse width and period of ``scan_clk``. The outputs therefore read about 5 % of their clock-to-output delay better, 27 ps on this arc.
- **Budgets placed at the mean.** The block holds each budget against the register nearest the mean, with that register's late arrival for the hold of an output (343.0 ps here) and its early one for setup. The top placed every budget at the mean T (304.9 ps), which lies midway, so every group read better by about the derate on that register's clock path. The top also counted T from its own clock port instead of the block's pin, which handed the inputs' setup the delay of the top's clock driver (up to 11 ps).
- **Resets.** The top bounded each reset by 600 ps less T of its domain, while the model's check of the pin counts the early arrival at that reset's own first synchronizer stage.
- **The edge at the clock pin.** With those fixed, the inputs still read up to 5.2 ps better. The arrivals of the hand-off were measured with an ideal edge at the clock pin, where the block's own timing and the top both have the edge of a BUFx4, which makes the port buffer slower.

The SPEF, the input and output delays, the driving cell and load, and the 10 % SRAM derate played no part: the hand-off's SPEF is the one that the block's timing reads, the models' input checks matched the block within 1 ps, and no output is launched by an SRAM.

Fix
---

- A step of the tool layer puts the early and late derates of the mode's constraints into the models' clock-to-output arcs and clock tree delays after each model is written. The views check that no output is launched by an SRAM, whose derate is twice the design's.
- ``kyoton_spa_clocks.csv`` now gives, in each mode and corner, the mean T, and the early E and late L arrival of the register that the constraints hold the budgets against, and for each reset the arrival R at its first synchronizer stage. All count from the block's clock pin with the edge of a BUFx4 but without its delay.
- The chip top places each budget against its own block's clock pin (``-reference_pin``): inputs at 450, 1,600 or 1,000 ps plus L for setup and at E for hold, outputs at their budget less E for setup and at -L for hold, and each reset at 600 ps less R with the clock's latency set aside, as in the block.
- ``scripts/check_chip_top.py`` compares each instance with the block's own timing of each port group and fails a group that reads more than 2.0 ps better.

Results
-------

.. code-block:: text

   1.0 views:  CHIP TOP PASS: 68 paths in 4 sessions, worst setup 187.46 ps (func slow u_port0 transmit_lane_out),
               worst hold 17.38 ps (func fast u_port0 host_request_in); the abstract reads at most 64.47 ps better
               than the block (shift slow scan_out hold)
   1.0 views, judged with the tolerance:   CHIP TOP FAIL: 66 faults in 4 sessions
   derates and budgets at E and L, ideal edge: at most 5.24 ps better (func slow host_response_in setup)
   corrected:  CHIP TOP PASS: 68 paths in 4 sessions, worst setup 153.83 ps (func slow u_port0 transmit_lane_out),
               worst hold 9.34 ps (func fast u_port0 host_request_in); no model reads more than 0.57 ps better
               than the block (func slow u_port0 lane_receive_in setup), tolerance 2.0 ps

Both instances give the same figures, so the table shows one.

.. list-table:: Worst slack of each port group in ps: the block's own timing, the top on the 1.0 views and on the corrected views, and how much better the top reads
   :header-rows: 1

   * - mode, corner
     - group
     - check
     - block
     - top, 1.0
     - better by, 1.0
     - top, corrected
     - better by, corrected
   * - func, SS
     - host request in
     - hold
     - +41.61
     - +50.64
     - +9.03
     - +40.31
     - -1.30
   * - func, SS
     - host request in
     - setup
     - +1156.00
     - +1194.56
     - +38.56
     - +1156.45
     - +0.45
   * - func, SS
     - host request out
     - hold
     - +326.39
     - +356.89
     - +30.50
     - +290.60
     - -35.79
   * - func, SS
     - host request out
     - setup
     - +1013.76
     - +1070.96
     - +57.20
     - +990.34
     - -23.42
   * - func, SS
     - host response in
     - hold
     - +504.96
     - +513.85
     - +8.89
     - +503.52
     - -1.44
   * - func, SS
     - host response in
     - setup
     - +624.18
     - +662.84
     - +38.66
     - +624.72
     - +0.54
   * - func, SS
     - host response out
     - hold
     - +202.17
     - +242.75
     - +40.58
     - +182.16
     - -20.01
   * - func, SS
     - host response out
     - setup
     - +1615.06
     - +1643.48
     - +28.42
     - +1591.49
     - -23.57
   * - func, SS
     - lane receive in
     - hold
     - +75.56
     - +81.67
     - +6.11
     - +76.00
     - +0.44
   * - func, SS
     - lane receive in
     - setup
     - +305.40
     - +329.23
     - +23.83
     - +305.97
     - +0.57
   * - func, SS
     - resets in
     - setup
     - +468.43
     - +496.09
     - +27.66
     - +468.30
     - -0.13
   * - func, SS
     - transmit lane out
     - hold
     - +126.14
     - +155.11
     - +28.97
     - +109.91
     - -16.23
   * - func, SS
     - transmit lane out
     - setup
     - +170.44
     - +187.46
     - +17.02
     - +153.83
     - -16.61
   * - func, FF
     - host request in
     - hold
     - +9.95
     - +17.38
     - +7.43
     - +9.34
     - -0.61
   * - func, FF
     - host request in
     - setup
     - +1738.57
     - +1762.32
     - +23.75
     - +1738.92
     - +0.35
   * - func, FF
     - host request out
     - hold
     - +145.51
     - +161.25
     - +15.74
     - +121.90
     - -23.61
   * - func, FF
     - host request out
     - setup
     - +1666.18
     - +1696.43
     - +30.25
     - +1651.76
     - -14.42
   * - func, FF
     - host response in
     - hold
     - +246.46
     - +254.08
     - +7.62
     - +246.03
     - -0.43
   * - func, FF
     - host response in
     - setup
     - +1439.79
     - +1463.59
     - +23.80
     - +1440.18
     - +0.39
   * - func, FF
     - host response out
     - hold
     - +88.58
     - +112.18
     - +23.60
     - +75.27
     - -13.31
   * - func, FF
     - host response out
     - setup
     - +1984.47
     - +1999.40
     - +14.93
     - +1969.88
     - -14.59
   * - func, FF
     - lane receive in
     - hold
     - +23.72
     - +28.71
     - +4.99
     - +23.98
     - +0.26
   * - func, FF
     - lane receive in
     - setup
     - +417.43
     - +430.51
     - +13.08
     - +417.74
     - +0.31
   * - func, FF
     - resets in
     - setup
     - +538.10
     - +537.32
     - -0.78
     - +537.80
     - -0.30
   * - func, FF
     - transmit lane out
     - hold
     - +51.94
     - +69.67
     - +17.73
     - +42.02
     - -9.92
   * - func, FF
     - transmit lane out
     - setup
     - +334.24
     - +344.45
     - +10.21
     - +324.26
     - -9.98
   * - shift, SS
     - scan in
     - hold
     - +20.85
     - +34.35
     - +13.50
     - +19.20
     - -1.65
   * - shift, SS
     - scan in
     - setup
     - +3547.90
     - +3591.77
     - +43.87
     - +3548.38
     - +0.48
   * - shift, SS
     - scan out
     - hold
     - +147.37
     - +211.84
     - +64.47
     - +144.70
     - -2.67
   * - shift, SS
     - scan out
     - setup
     - +3436.19
     - +3476.61
     - +40.42
     - +3430.14
     - -6.05
   * - shift, FF
     - scan in
     - hold
     - +23.01
     - +33.27
     - +10.26
     - +22.50
     - -0.51
   * - shift, FF
     - scan in
     - setup
     - +3699.16
     - +3727.05
     - +27.89
     - +3699.49
     - +0.33
   * - shift, FF
     - scan out
     - hold
     - +34.14
     - +73.92
     - +39.78
     - +32.57
     - -1.57
   * - shift, FF
     - scan out
     - setup
     - +3670.67
     - +3696.00
     - +25.33
     - +3667.86
     - -2.81

What remains
------------

- The inputs and resets read within 0.6 ps of the block, either way. This is the numerical residue that the 2 ps tolerance covers: the models' tables are interpolated between their slew and load points, the top's shared clock pins see the edge of one BUFx4 that drives both blocks (24 to 30 ps against 18 to 20 ps in the block), and the hand-off rounds the arrivals to 0.1 ps.
- The outputs read 1.6 to 35.8 ps worse than in the block. The block credits the clock path that the launching register shares with its reference register (38.2 ps on ``host_req_ready`` hold at SS, 17.6 ps on ``tx_data`` setup), and a timing model carries no such credit, so this difference lies on the safe side.
- The resets at the top also carry the clock's setup uncertainty, which the block's bound leaves out, so they too can only read worse.

The bad input ``tests/cases/chip_top_fast_model.tcl`` makes every arc of the second block's model 5 % faster in the top's session, and the check rejects it, naming that block alone::

    fail: func slow: u_port1 host_request_out setup: reads 52.53 ps better than the block's own timing, over the tolerance of 2.0 ps
    fail: func slow: u_port1 host_response_out setup: reads 22.32 ps better than the block's own timing, over the tolerance of 2.0 ps
    fail: func slow: u_port1 transmit_lane_out setup: reads 8.89 ps better than the block's own timing, over the tolerance of 2.0 ps
    CHIP TOP FAIL: 3 faults in 1 sessions

Not checked: capture, which has no timing model; TT; a top with wires or a clock tree of its own; and the SRAM paths inside the block, whose views are typical only, so the ``core_clk`` figures are estimates.
The correction has not yet run on the ECO's layout.
