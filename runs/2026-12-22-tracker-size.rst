Tracker size and the cell count
===============================

The first full-size synthesis, on the RTL of commit a0fdec3, came out far above the requirements' estimate of about 82,000 cells.
We synthesized at three values of ``TRACKER_ENTRIES`` and placed two of them, at the slow corner with scan flops, before clock gates were allowed.

.. list-table::
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - synthesized cells
     - area with SRAMs (um2)
     - placed cells, no taps
   * - 128
     - 122,796
     - 34,471
     - 148,222
   * - 64
     - 105,852
     - 32,156
     - not placed
   * - 32
     - 97,415
     - 31,027
     - 117,913

A tracker entry costs about 265 synthesized cells (36 um2), or 316 placed, against the plan's 150 to 190.
At zero entries the block would still place about 108,000 cells, so the excess lies outside the tracker.

Cause
-----

The netlist of the 128-entry run has 28,143 registers with an enable, and each is built from three cells: a ``DFFHQNx1``, an inverter that restores the polarity of its QN output, and an ``AO32`` that holds the old value.
Clock gating was barred in synthesis, so every bit of every register bank with a common enable (the FIFOs, the tracker payload, the slot queue) carried its own hold mux.
The other large share is about 25,400 repeaters on the long buses of the 596 um strip.

Decision
--------

* ``TRACKER_ENTRIES`` stays at 128.
  The locked goal of 110 read lines per microsecond needs about 115 entries at the bench's 0.9 to 1.1 us of expander latency, and the workload run measures 123.6 at 128.
  32 entries would come nearest 82,000 cells, still 44% over at placement, and would cut the rate to about 31.
* Synthesis infers clock gates for register banks with a common enable, which removes the hold muxes without touching the function.
  The figures after that change are in the records of the clock-gate run.

What is open
------------

The block stays above the estimate of 82,000 cells at every accepted value of the parameter.
The sign-off command fits about 110,000 synthesized cells on this machine, so the count after clock gating decides whether a whole sign-off run fits.
