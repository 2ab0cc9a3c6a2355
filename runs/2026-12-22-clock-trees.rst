First clock trees
=================

The runs below were made on work in progress that commit bc8f896 landed, so none of them is of a committed tree.

The trees were built on the placed design with clock gates, at the slow corner for setup and at both corners for hold, and judged by ``scripts/report_clocks.tcl`` against 380 ps of insertion and 60 ps of skew.
Insertion is the latest arrival of the rising edge at a register or SRAM clock pin, from the clock port, with the late derate.
Skew is the spread of those arrivals over the whole domain.

Runs
----

.. list-table:: ``core_clk`` and ``emu_clk`` trees, insertion min to max and skew in ps
   :header-rows: 1

   * - run
     - change
     - ``core_clk``
     - ``emu_clk``
   * - 1
     - the builder's defaults, LVT buffers, SRAMs on the nearest leaf net
     - 488 to 689, 201
     - 484 to 515, 31
   * - 2
     - trees start at the clock muxes, no buffer behind a gate, SLVT buffers
     - 453 to 540, 86
     - 439 to 518, 79
   * - 3
     - gates moved to their flops, a tree behind every gate
     - 317 to 469, 153
     - 319 to 506, 187
   * - 4
     - gates moved to their flops, no tree behind a gate
     - 452 to 520, 68
     - 475 to 521, 46
   * - 5
     - a copy of a gate for each 20 um cluster of its flops (747 copies)
     - 427 to 505, 78
     - 332 to 367, 35
   * - 6
     - SLVT clock muxes, leaves aimed at 55 ps of slew
     - 361 to 416, 56
     - 324 to 358, 34
   * - 7
     - the netlist with the tracker's and deskew FIFOs' borders kept
     - 352 to 438, 86
     - 334 to 375, 41
   * - 8
     - each SRAM fed from the nearest tree buffer whose arrival comes within 10 ps of the flops' mean
     - 352 to 406, 53
     - 334 to 375, 41
   * - 9
     - the host interface's own cells held to the request side (the placement of the global route record's run 4)
     - 344 to 406, 62
     - 312 to 338, 26

Every ``rx_clk`` tree stayed inside its slot at 149 to 239 ps with under 28 ps of skew.
``tx_clk`` came to 248 to 333 ps until run 8 and to 409 to 431 ps in run 9.

Causes and fixes
----------------

* Run 1 spent two buffers on the 10 um net from each clock port to its mux, and one buffer behind each of the 4,955 gates (5,245 buffers in all).
  Its core tree had twelve levels.
  The SRAMs of the west group hung on leaf nets up to 87 um away and were clocked 170 ps after the flops around them.
  Each SRAM now has its own buffer beside its clock pin, fed from the net of the nearest leaf buffer.
* With trees from the muxes alone (run 2), the gates drove their flops directly, but the placer had left some gates up to 120 um from their flops, and the slew at those flops reached 730 ps.
* A tree behind every gate (run 3) is not balanced against the rest of the domain: the gated flops came 70 to 190 ps after the free ones.
* The flops of one gate lie up to 243 um apart, because the placer follows their data.
  A copy of the gate for every cluster of 20 um (run 5) took the worst slew at an ``emu_clk`` register down from 731 ps and brought that tree under the limits.
* The clock mux came out RVT, 63 to 80 ps at the root of each tree, and the tree builder held each leaf to five or six sinks, by the libraries' slew aim of 37.5 ps at the registers.
  An SLVT mux and an aim of 55 ps at SS (run 6) took 60 ps off the core tree:

  .. code-block:: text

     clock        sinks   min (ps)  mean (ps)   max (ps) skew (ps)
     core_clk     25104      427.0      457.7      504.8      77.8      (run 5)
     core_clk     25104      361.0      381.7      416.4      55.5      (run 6)

* A feed from the nearest leaf clocked the west SRAMs up to 50 ps after the flops. Run 8 feeds each SRAM's buffer from the nearest tree buffer whose output arrival, plus 25 ps for the new buffer and 0.3 ps per um of wire, lands within 10 ps of the mean arrival at the flops.

After run 6 and repair, every clock met setup (``core_clk`` +18.3 ps, ``tx_clk`` +13.7 ps) and hold at both corners (+8.1 ps at worst, with a margin of 5 ps), and the scan inputs no longer failed: they now have a false path in the functional mode.
Repair added 4,227 hold buffers at the two corners.
After run 9 and repair, ``core_clk`` misses setup by 5.2 ps at four ends, every other clock meets it, and hold holds at both corners by 9.2 ps at worst; the block then has 103,866 placed cells and 20,388 um2.

What is open
------------

* ``core_clk`` is over both limits in run 9: 406 ps at the clock pin of a replay SRAM, and 62 ps of skew.
  The specification's estimate was 375 to 410 ps in LVT, so this was a known risk.
* ``tx_clk`` is over the insertion limit in run 9 (431 ps) after being well under it in every run before; the cause is not read yet.
* The trunk is on M6 and M7 with a double-width rule on ten nets, but its taps are where the builder put them, not one at each lane slot and SRAM group.
* These figures rest on estimated wires; routed figures need a route (see the record of the first global route).
* Scan-shift timing of the trees is not checked: OpenSTA passes no edge through a clock gate whose SE is held at 1, so the flow leaves the gated flops untimed in ``shift``.
