First synthesis of the derivative and its outline
==================================================

The derivative ``kyoton_spa_128`` is release 1.1's function at 128 tracker entries.
We synthesized its sources (the ECO's patched copy with a default of 128 entries, ``make derivative-synth``) at the slow corner with clock gates, on commit e528a56 with the derivative's layer added, and set the outline from the result.

What was run
------------

- ``make derivative-synth``: 52 s.
- The cell outlines of the netlist summed from the kit's LEFs, as the floorplan check counts them.
- ``signoff run signoff/kyoton_spa_128.toml --only lock,design,bench`` on the derivative's RTL: lock, design and bench pass (26 of 26 items), ``bench_read_lines_per_us`` 123.7.

Figures
-------

.. code-block:: text

   cells 84208
   registers 32959
   area 30958.445
   the clock of 741 ps is missed by 3 ps, at core_clk, by an estimate of the layout

.. list-table::
   :header-rows: 1

   * - 
     - specification's table, frozen RTL at 128
     - derivative (1.1 sources at 128)
     - release 1.1 (32 entries)
   * - cells
     - 84,393
     - 84,208
     - 69,533
   * - registers
     - 32,884
     - 32,959
     - 27,487
   * - area with SRAMs, synthesis (um2)
     - 30,978
     - 30,958
     - 28,193
   * - area with SRAMs, cell outlines (um2)
     - not measured
     - 31,372
     - 28,606

The counters add 75 registers, and synthesis gives 185 fewer cells than the frozen RTL's table.

Outline
-------

The 1.x outline was sized from the cells' outlines (12,679 um2 with the clock muxes), while the synthesis table's area is synthesis's own sum, 413 um2 lower at 32 entries.
Sized from the synthesis figure, the derivative would take 354 rows and start at 60.6 %; from the outlines, 31,372 / 0.60 = 52,286 um2 over the 542.16 um width needs 357.2 rows, so 358.
The die is 544.32 x 98.82 um (53,790 um2, within the specification's 56,000 um2), the core 542.16 x 96.66 um, the start 59.9 %.

The first placement (354 rows, before this correction) showed a second fault: the request pins are placed from the tracker region's west edge, which the frozen region rule moved from 96.47 to 91.04 um, and 258 of the 1,103 pins differed from the 1.1 layout (``PINS FAIL: 258 of 1103 pins differ``).
The request side now keeps the 1.1 east edge, and ``make derivative-check-pins`` passes on every later placement.

Still open
----------

- The synthesis estimate misses the clock by 3 ps before any layout; placement decides (see the floorplan record of the derivative).
