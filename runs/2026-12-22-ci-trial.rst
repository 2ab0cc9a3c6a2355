CI run from a clean checkout
============================

``.ci/run`` ran on a fresh clone of commit f61046e with an empty home folder and an empty build folder, on 15 cores shared with other work.
It took 23 minutes 52 seconds and ended ``19 passed, 0 failed, 0 listed in signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - time
     - lines from its report
   * - function
     - 20 s
     - ``PASS bench 26 of 26 items passed``
   * - coverage
     - 25 s
     - ``PASS coverage 3 of 3 items passed``
   * - mutants
     - 499 s
     - ``PASS mutants 2 of 2 items passed``
   * - unit tests and their bad input
     - 74 s
     - ``unit tests: 7 passed, 0 failed``
   * - flow through placement
     - 99 s
     - ``die 572.56 x 95.58 um, core utilisation 67.2 %, 29 SRAMs, 1103 pins, 32876 scan flops``
   * - floorplan check and its bad input
     - 4 s
     - ``floorplan check: PASS``; the bad DEF is rejected
   * - early sign-off on the placed DEF
     - 360 s
     - ``PASS sdc 33 of 33 items passed``, verdict SIGNOFF PARTIAL
   * - equivalence and its bad input
     - 241 s
     - placed netlist proved equal to the RTL; the netlist with one output cell flipped is rejected
   * - scan shift, four-state, SLVT, Gray buses and their bad inputs
     - 110 s
     - ``SLVT PASS: 12.5% of the cells are SLVT, within 25%``; ``GRAY PASS: 22 Gray buses within 600 ps and 100 ps (placement estimates)``

The worst Gray pointer bus on placement estimates is the read pointer of lane 2's elastic buffer into ``rx_clk2``, at 122.5 ps from launch, and the widest spread is 14.3 ps, on lane 0's write pointer.
These rest on placement estimates, not on routed parasitics, which do not exist yet.

An earlier trial of the same checks failed ``early``: a false path from ``scan_in`` in functional mode overrode the 600 ps bound on scan paths that cross from ``core_clk`` into a lane domain at the first flop of a chain (``constrained: crossings/func``).
With the false path removed, those paths keep the bound and the check passes.
