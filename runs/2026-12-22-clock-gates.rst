Clock gates in place of the hold muxes
======================================

The runs below were made on work in progress that commit bc8f896 landed, so none of them is of a committed tree.

Synthesis now gates the clock of every register bank that shares an enable, with ``ICGx1_ASAP7_75t_R``.
Before this, each of the 28,143 enable bits was a flop, an inverter and an ``AO32`` that held the old value.

Cause
-----

Turning gating on alone changed nothing: synthesis found no enable it could take and left every hold mux in place.
A small test showed why: synthesis gates no register whose clock passes through logic, and in this block every register sits behind its domain's clock mux (``spa_clock_mux``).
A kept module, a black box or a generated clock on the mux output did not help.

Fix
---

* Synthesis builds the design with a pass-through in place of ``spa_clock_mux``.
  It then puts 4,955 gates in front of 28,069 register bits, and no bit keeps its hold mux.
* ``scripts/restore_clock_muxes.py`` puts the eleven muxes back before any later step reads the netlist.
  Each one is the consensus form that synthesis had built before, ``OA222x2`` with one shared inverter on ``test_mode``, in front of every clock pin of its domain.
  The equivalence check against the RTL, which has the real muxes, covers this step.
* The scan stage joins each gate's test enable to ``scan_en``, so every flop behind a gate shifts.
* The smaller netlist needs a smaller die. At 60% starting utilisation and 6:1 it shrinks from 596.16 x 99.36 um to 572.56 x 95.58 um, and the middle band from 39.42 to 35.64 um.

Results
-------

Slow corner, scan flops, chains stitched, ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - synthesized cells
     - cell area (um2)
     - placed cells
     - placed area (um2)
     - ``core_clk`` slack (ps)
     - ``tx_clk`` slack (ps)
   * - first placement, no gates
     - 122,796
     - 18,580
     - 148,222
     - 23,303
     - +25.4
     - +64.9
   * - gates, old die
     - 87,580
     - 16,034
     - 108,916
     - 20,346
     - -108.3
     - +56.6
   * - gates, old die, repair at a higher price on the period
     - 87,580
     - 16,034
     - 108,472
     - 20,358
     - -90.0
     - n/a
   * - gates, die from the new area
     - 87,580
     - 16,034
     - 109,461
     - 20,482
     - +25.0
     - +14.4
   * - the same with the false path from ``scan_in``
     - 87,580
     - 16,034
     - 108,787
     - 20,427
     - +1.4
     - -6.3

On the old die the gated netlist missed ``core_clk`` by 108 ps.
The worst paths ran from the tracker to the response buffer, with three ``BUFx2`` repeaters of 130 ps each on the wire, and repair judged the clock out of reach after its first steps and stopped early.
From the placement's unit report:

.. code-block:: text

   core_clk   u_response.u_buffer                -108.3 ps      9 ends  u_engine.u_tracker.entry_valid[33]$_DFF_P_/QN -> u_response.u_buffer.c_good$_DFFE_PP_/D
   core_clk   u_tx.u_packer                       -94.8 ps     18 ends  u_tx.u_packer.stage_data[64]$_DFFE_PP_/QN -> u_tx.u_packer.acc_crc[8]$_DFFE_PP_/D

A higher price on the period (``set_opt_config -area_per_period 10``) won 18 ps.
The die sized from the new area shortened the buses between the regions, and all clocks then met at placement.
The false path from the scan inputs came with the clock trees, where the scan inputs read the mean clock latency.

Tracker size
------------

With the gates on, 64 entries give 76,776 cells and 13,958 um2, against 87,733 cells and 16,005 um2 at 128 (both with the tracker's and deskew FIFOs' borders kept, as the record of the first global route explains).
An entry costs 171 synthesized cells and 32.0 um2, of which 57 are flops and 10 are clock gates.
At 32 entries the block would still hold about 71,000 cells, so 128 entries stay.

What is open
------------

* The synthesized netlist is proved equal to the RTL only through the layout netlist (see the record of the equivalence check).
* Synthesis puts at most seven flops behind one gate, and most gates hold five or six, so the clock tree has about 5,000 gates to balance.
