Project checks
==============

Kyoton-SPA shifts 16 scan chains on one test clock, must leave reset with known control outputs, keeps SLVT cells to at most 25 % of its cells, and bounds every Gray pointer bus to 600 ps from launch and 100 ps of bit-to-bit spread at its first synchronizer flop.
The sign-off command measures none of these, so we check them with four short scripts of our own.
Each prints a small table and a one-line verdict, and exits 0 only on a pass.
A missing input, a tool that fails, or a line of a report that cannot be read is a failure, never a pass.
Every check has a bad input under ``tests/cases`` and a ``-bad`` target, which passes only when the check rejects that input with its own verdict.

.. list-table::
   :header-rows: 1
   :widths: 18 30 32 20

   * - target
     - reads
     - judges
     - bad input
   * - ``check-scan``
     - netlist written from the latest layout database
     - every chain shows its input pattern after exactly its length, with its inversion
     - ``scan_cut.sed``: chain 5 loses its input
   * - ``check-xprop``
     - RTL file list and the SRAM models
     - control outputs known from the fourth edge of their clock after the resets
     - ``xcheck_no_sop_reset.patch``: ``host_rsp_sop`` without its reset
   * - ``check-slvt``
     - latest layout DEF
     - SLVT share of all cells
     - ``slvt_swap.sed``: every RVT cell made SLVT
   * - ``check-gray``
     - latest layout DEF, with its SPEF once routed
     - delay and spread of the 22 Gray buses
     - ``gray_far_flop.sed``: one synchronizer flop moved 520 um away

The latest layout is the routed one once the router has written it, else the placed one.
Each target runs from ``tools/checks.mk`` and writes under ``build/checks_own``.

Scan shift
----------

The layout tool writes the stitched netlist from the database (``scripts/export_netlist.tcl``).
``scripts/check_scan_shift.py`` then traces each chain back from ``scan_out[k]`` to ``scan_in[k]`` through the netlist.
It counts the scan flops and lockup latches, passes through buffers and inverters, and takes the chain's inversion from the netlist.
SDFH has only QN, so every flop inverts, and so does every inverter that repair has put on the chain.
A chain that reaches a constant, another port or an undriven net is broken, and so is every scan flop that lies on no chain.

The testbench (``tests/scan/scan_shift_tb.sv``) holds ``test_mode`` and ``scan_en`` at 1, the functional clocks at 0 and the resets released, and runs ``scan_clk`` at 200 MHz, so every domain is clocked through its clock mux.
Each chain gets its own PRBS-15 sequence from the start, with every flop at X, for the longest chain plus 256 cycles.
The script then finds, for each chain, the smallest lag at which the output repeats the input, either inverted or not, to the end of the run.
A chain passes when that lag equals its traced flop count and the inversion equals the traced one.

The cells run on the kit's RVT models, copied under build for the LVT and SLVT names, with the SRAMs on the project's models and timing checks off.
The copy gives every flop and latch output a 10 ps delay.
The models are otherwise zero-delay, and without that delay a clock tree of buffers could let a flop see its neighbour's new value on the same edge.

Four-state start
----------------

``tests/xcheck/xcheck_tb.sv`` runs the RTL from X with every clock running at its own phase.
All eleven reset pins listed for the design (``core_rst_n``, ``emu_rst_n``, ``tx_rst_n`` and ``rx_rst_n0`` to ``rx_rst_n7``, all active low and asynchronous) are low for 100 ns and then rise together.
After 2.5 us each pin falls and rises again alone for 100 ns, 200 ns apart.
The host is idle and always ready, and the lanes receive zeros.

From the fourth rising edge of its own clock after the first release until the end, none of these outputs may be unknown at the falling edge:

- ``host_req_ready``, ``host_rsp_valid`` and ``host_rsp_sop``, on ``emu_clk``
- all bits of ``tx_data0`` to ``tx_data7``, which carry the sync headers, on ``tx_clk``
- ``host_rsp_hdr`` and ``host_rsp_data`` while ``host_rsp_valid`` is 1

Outside a valid beat the data outputs may be X.
The RTL's own concurrent assertions are left out of this run.
Their ``disable iff`` reads a reset that is still X on the first two ``core_clk`` edges, so they would fail before any reset has acted.

SLVT share
----------

``scripts/check_slvt.py`` counts the DEF's components by the flavour in the master's name (``_R``, ``_L``, ``_SL``).
Tap, filler and decap cells and the SRAMs are left out of the total.
Any other master without a flavour makes the check fail.

Gray pointer buses
------------------

``scripts/gray_bus_timing.tcl`` loads the layout DEF into openroad with the slow libraries and the functional constraints.
On a routed layout it propagates the clocks and takes the parasitics from the flow's SPEF, or extracts the routed wires itself with the platform's rules where the flow has written none.
On a placed layout it estimates the parasitics from placement, with ideal clocks.
It finds each FIFO's ``wr_gray`` and ``rd_gray`` bits and the first stage of the synchronizer that takes them (``u_sync_wr_gray.stage1`` and ``u_sync_rd_gray.stage1``), and times each bit from the launch flop's clock pin to the capture flop's D.
``scripts/check_gray_buses.py`` reads that report for the eight elastic buffers, the transmit FIFO and the host request and response FIFOs.

- Delay is the latest arrival at D less the launch flop's clock latency, which leaves clock-to-Q, wire and any buffers, with the late derate.
- Spread is the latest late arrival of any bit less the earliest late arrival, counted from the clock edge, so it includes the launch flops' clock skew once the clocks are propagated.
  The table also shows the spread with OCV (the latest late arrival less the earliest early one), which is not judged, because it counts the derate on the common part of the launch clock twice.

A bus that is missing, has a bit without its partner or a gap in its bits, or joins two flops on one clock fails, and so does a bus that the list does not name.
A bit whose delay is not positive or whose early arrival is later than its late one makes the report unreadable, which also fails.

Repeatable GDS
--------------

The GDS is written without dates in its library and cell headers, so a layout always gives the same bytes.
``make check-gds-repeat`` writes the GDS of the routed layout a second time and ``scripts/compare_gds.py --bytes`` holds the two to each other byte for byte.
Without ``--bytes`` the script compares two GDS files record by record with the dates of every ``BGNLIB`` and ``BGNSTR`` record set aside, which is how the release notes tell what the dated GDS of release 1.0 matches.
Its bad input, ``tests/cases/gds_pair.py``, writes a small layout without dates, a dated copy and a copy with one box moved by one database unit.
``make check-gds-compare-bad`` passes only when the dated copy matches with the dates set aside, fails with ``--bytes``, and the moved copy fails.

Results on the routed design
----------------------------

The figures below are from the release run of commit ed41773, on its extracted parasitics where timing counts.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 16 chains of 1,713 or 1,714 flops and 39 lockup latches, each seen after exactly its length in 1,970 shift cycles
   * - SLVT share
     - RVT 87.5 %, LVT 4.7 %, SLVT 7.9 % of 84,072 cells
   * - Gray buses
     - 22 buses, worst delay 309.8 ps and worst spread 56.8 ps (lane 3's ``wr_gray``), routed parasitics
   * - clock trees
     - every clock within 380 ps and 60 ps in the functional and shift modes, ``core_clk`` 302.2 to 344.9 ps, ``scan_clk`` in shift 314.9 to 371.4 ps; capture, run later on the same layout, gave the same ``scan_clk`` figures as shift
   * - route
     - 4 gcells of global route overflow, listed; 0 router markers, 0 antenna violations
   * - floorplan
     - pass: 59.5 % at the start, 65.3 % placed, 16 chains, pins on their sides, SRAMs R0 or MY

What the checks leave out
-------------------------

- Scan capture and the order of flops within a chain are not checked, and the shift is simulated without cell delays.
  Shift-mode timing at 200 MHz belongs to sign-off.
- The four-state run watches the outputs listed above, not the internal state, and sends no traffic.
  Resets in the middle of traffic are the bench's runs.
- The SLVT share counts cells, not area or leakage.
- The Gray bus report covers the pointer buses only, not the FIFO data words or the single-bit synchronizers, which the constraints bound at 600 ps.
  It reads the routed SPEF with propagated clocks.
- The bad input of the Gray bus check always runs on the placed layout, because a moved flop changes the placement estimate and not a routed SPEF.
