Release run of commit ed41773
=============================

Release 1.0 comes from this run.
We cloned the repository at commit ed41773 into an empty folder, linked ``build/`` to an empty folder, and ran ``make signoff RECORD=--record`` with an empty home folder.
That rebuilt the block from synthesis to GDS, wrote the hand-off views, ran ``signoff run signoff/kyoton_spa.toml --record`` with 10 jobs, and then ran the project's own checks on the routed layout.
It started at 07:21 UTC and ended at 08:35 UTC, 74 minutes in all. The flow and views took the first 9 minutes, and the sign-off command's last check ended 3,155 s after it started.

The routed layout is the same as that of commit bda8e3f: commit ed41773 changed only comments and read the SRAM sizes from their LEF files instead of typed values, and the final DEF of the two runs has the same checksum (``564c5ea9...``).

Sign-off
--------

.. code-block:: text

   PASS  lock, design, bench (26 of 26), placement, size, structure, grid, coverage, crossings (10 of 10),
         electrical (19 of 19), parasitics, corners, slack (54 of 54), lvs, power, macros, routing,
         equiv, gatesim (24 of 24), ir, drc, mutants, rtl, exceptions, constrained (26 of 26),
         clocks (42 of 42), sdc (43 of 43), goals
   N/A   rebuilt, frozen, antenna, levels, faults, record (32 figures written to runs/signoff.csv)
   SIGNOFF PASS kyoton_spa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup, func (SS, TT, FF)
     - +61.2, +220.8, +278.6 ps
   * - hold, func (SS, TT, FF)
     - +42.8, +23.9, +10.4 ps
   * - setup, shift and capture (SS)
     - +2,096.5 ps
   * - hold, shift and capture (SS, TT, FF)
     - +21.2, +19.3, +11.2 ps
   * - worst setup path, func SS
     - ``u_response.u_decode.position[0]`` to the write data of the second response data SRAM (estimate: typical-only SRAM view)
   * - bench, workload
     - 30.0 read lines per microsecond (goal at least 27.5)
   * - skew and ppm run
     - 693 of 693 flits to the block acknowledged, 560 of 560 from it received, 0 CRC errors, 0 replays, 34 hazards checked
   * - gate simulation
     - 12 tests on the synthesized and the routed netlist, each from four starting states
   * - coverage
     - 99.7% of lines, 99.6% of branches
   * - mutants
     - 96.7% of all (29 of 30), 85% in control (17 of 20)
   * - cells
     - 69,255 synthesized, 84,072 placed; die 544.32 x 90.72 um (49,381 um2, goal at most 51,500)
   * - power, workload at TT
     - 292.4 mW, 253.1 mW of it SRAM (estimate: the SRAM views are typical only)
   * - static IR drop
     - 1.53% (10.7 mV) on VDD, 1.19% (8.3 mV) on VSS, worst at the third replay SRAM
   * - clock slew
     - 41.1 ps at most at TT (limit 60)
   * - DRC
     - 0 violations in 258 rules on 110 of the die's 550 windows; 90,360 markers in 13 rules that stock blocks break too, not judged
   * - router
     - 0 violations, 0 opens, 0 shorts, nothing above M7

The command also records ``clock_skew_ns`` as 73.7 ps without judging it.
Its help does not say how that figure is measured, so we do not hold it to the specification's 60 ps, which the project's clock check measures as the spread of arrivals within each domain (below).
The command's RTL check proved 84,673 of 84,817 compare points and ran 64 random runs of 20,000 cycles for the other 144, the CRC chunk sums of the deskew unit.
The project's own equivalence check proved the routed netlist equal to the RTL by a checked certificate, with ``scan_en``, ``test_mode`` and ``scan_clk`` held at 0, the scan outputs left out, and the 29 SRAMs compared at their pins; it left no point to random runs.

Project checks
--------------

All seven pass.
The route check passes only because its one miss, the global route overflow, stands in ``signoff/pending``.
After the run, ``make check-floorplan``, which CI runs and ``make signoff`` does not, passed on the same placed layout in the same clone: 59.5 % at the start, 65.3 % placed, 16 chains, 1,103 pins on their sides.

.. code-block:: text

   listed route_overflow: 4 gcells over the global route's adjusted capacity
   ROUTE PASS: 1 misses, all listed
   CLOCKS PASS: 12 clocks in 2 modes within 380 ps insertion and 60 ps skew (SPEF parasitics)
   SCAN PASS: 16 chains shift their pattern through after exactly their length
   XCHECK PASS: every control output known from edge 4 after the release
   SLVT PASS: 7.9% of the cells are SLVT, within 25%
   GRAY PASS: 22 Gray buses within 600 ps and 100 ps (routed parasitics)
   build/flow/final.v is equal to the RTL

.. code-block:: text

   mode   clock                  flops srams   min ps   max ps  skew ps  result
   func   core_clk               19589    29    302.2    344.9     42.7  ok
   func   rx_clk3                  415     0    150.5    158.2      7.7  ok
   func   rx_clk6                  415     0    142.8    152.8     10.0  ok
   func   tx_clk                  1710     0    226.1    244.4     18.3  ok
   func   emu_clk                 2794     0    271.8    298.4     26.6  ok
   shift  scan_clk               27413    29    314.9    371.4     56.6  ok

The clock check measures the functional and shift modes.
Capture mode uses the same clock paths as shift, since the muxes select ``scan_clk`` on ``test_mode`` and only ``scan_en`` differs.
The sign-off command's mean arrivals of ``scan_clk`` at SS agree within 0.1 ps between the two modes (315.8 and 315.9 ps), but the project's check itself does not run in capture mode.

Gray buses
----------

The Gray bus check read the routed SPEF of the release layout (``build/flow/final.spef``).
Six of its 22 lines, with the worst bus in delay and in spread:

.. code-block:: text

   bus                                                clocks             bits  delay ps spread ps  with OCV  result
   gen_lane[3].u_lane_rx.u_elastic_buffer.wr_gray     rx_clk3>core_clk      4     309.8      56.8     134.7  ok
   gen_lane[4].u_lane_rx.u_elastic_buffer.wr_gray     rx_clk4>core_clk      4     289.4      15.7     101.2  ok
   u_tx.u_fifo.rd_gray                                tx_clk>core_clk       4     248.9       7.3      96.1  ok
   u_host.u_req_fifo.wr_gray                          emu_clk>core_clk      4     250.2      19.4     113.4  ok
   u_host.u_rsp_fifo.rd_gray                          emu_clk>core_clk      4     251.4      27.9     117.3  ok
   u_host.u_rsp_fifo.wr_gray                          core_clk>emu_clk      4     138.8      13.6      81.0  ok
   GRAY PASS: 22 Gray buses within 600 ps and 100 ps (routed parasitics)

Hand-off
--------

``make views`` wrote 13 files (462.6 MB) from the run's ``final.odb`` (SHA-256 ``9be2b9f5...38bcf4df``), and the manifest recorded commit ed41773 and a clean tree.
The release notes list each file with its checksum.
Each mode's written constraints read back alone on the hand-off's netlist and SPEF:

.. code-block:: text

   SDC READBACK PASS: func: 60174 setup and 31525 hold endpoints match within 0.01 ps, read alone without a message
   SDC READBACK PASS: shift: 58597 setup and 58597 hold endpoints match within 0.00 ps, read alone without a message
   SDC READBACK PASS: capture: 59128 setup and 59128 hold endpoints match within 0.00 ps, read alone without a message

``make check-chip-top`` then read the views at the small chip top, after the sign-off run, in the same clone:

.. code-block:: text

   CHIP TOP PASS: 68 paths in 4 sessions, worst setup 187.46 ps (func slow u_port0 transmit_lane_out),
   worst hold 17.38 ps (func fast u_port0 host_request_in); the abstract reads at most 64.47 ps better
   than the block (shift slow scan_out hold)

The read-back covers one path into and out of each port group of each block in func and shift at SS and FF.
It does not cover capture mode, which has no timing model, nor TT, and the SRAM figures in the views rest on typical-only models and are estimates.

Release bars
------------

``signoff run signoff/kyoton_spa.toml --release`` ran afterwards in the same clone, with its own output folder, where the only change from commit ed41773 was the ``runs/signoff.csv`` that the first run had written.
It ran every check again, compared the figures with the ``runs/signoff.csv`` that the first run had recorded, and gave SIGNOFF PASS with ``release`` true in its report, in 57 minutes:

.. code-block:: text

   PASS  record       34 of 34 items passed, 0 s
   SIGNOFF PASS kyoton_spa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars passed with the ``route_overflow`` row in ``signoff/pending``.
That row is one of the project's, under a key without a colon, so we take it that the bars judge only the command's own items; the project's route check still counts the overflow as a listed miss.

What stays open
---------------

- Global route overflow, 4 gcells one track over the adjusted capacity, horizontal: two in the middle band just under the response data SRAMs (x = 259.9 and 346.6 um) and two just inside the pin edges of the fifth and seventh response data SRAMs (x = 353.4 and 397.9 um). Five attempts are recorded in the record of closure at 32 tracker entries, and the detailed route leaves no marker.
- Four mutants survive the top-level bench, as before (verification plan, mutants).
- The timing models read port paths up to 64.5 ps better than the block's own timing.
