Whole sign-off run of commit 8af5954
====================================

The routed layout of commit 8af5954 went through ``signoff run signoff/kyoton_spa.toml --record`` with 12 jobs, in 110 minutes.
The three timing audits (one a mode at SS) ran single-threaded for about 100 minutes and set the run's length.
``runs/signoff.csv`` holds the figures it recorded.

.. code-block:: text

   PASS  lock, design, bench (26 of 26), size, placement, structure, coverage, grid,
         crossings (10 of 10), lvs, parasitics, electrical (19 of 19), slack (54 of 54),
         corners, mutants, power, macros, ir, equiv, gatesim (24 of 24), routing, drc, rtl,
         exceptions, clocks (42 of 42), constrained, sdc, goals
   N/A   frozen, antenna, rebuilt, levels, faults, record (17 figures written)
   SIGNOFF PASS kyoton_spa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup, func (SS, TT, FF)
     - +32.8, +172.9, +217.9 ps
   * - hold, func (SS, TT, FF)
     - +47.5, +25.3, +1.7 ps
   * - hold, shift and capture (SS, TT, FF)
     - +28.8, +16.1, +1.7 ps
   * - coverage
     - 99.7% lines, 99.4% branches
   * - mutants
     - 96.7% of all, 80% in control
   * - cells
     - 87,392 synthesized, 112,012 placed, 69.9% of the core
   * - power, workload
     - 300.7 mW, 253.4 mW of it SRAM (estimate: the SRAM views are typical only)
   * - static IR drop
     - 1.36% (9.5 mV) on VDD
   * - clock slew
     - 36.4 ps at most

The runs before it found the faults that the record of clock insertion and test-mode hold describes: a synchronizer's first stage feeding a lockup latch, the scan enable tree's slew at clock gates, scan_in hold at FF, clock ports without buffers and capture without a clock entry.
The run of commit 908f409 was stopped after 40 minutes, once electrical had failed on the clock ports.

What the run does not cover:

- The project's clock check measures insertion against 380 ps, which sign-off's clocks check does not; ``core_clk`` reaches 383.2 ps and ``scan_clk`` in shift 392.9 ps with 70.9 ps of skew, both listed.
- Global route overflow (five gcells) is the project's route check; the detailed route leaves no marker, and sign-off's routing check passes.
- Equivalence and the rtl check compare with ``scan_en`` and ``test_mode`` at 0, and 144 of 101,236 compare points rest on 20,000 random cycles rather than a proof.
- Five mutants survive, within the bars.
