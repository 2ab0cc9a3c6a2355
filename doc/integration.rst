Integration notes
=================

Kyoton-SPA is the CXL.mem speed adapter between the emulated host on the transactor fabric and one x8 memory expander link of the PHY.
It is delivered as one hard block, ``kyoton_spa``, and the chip carries two copies, one per expander port.
Each copy is a 6:1 strip on the die edge, with its lane pins facing the PHY to the south and its host pins facing the transactor fabric to the north.
Release 1.2 is release 1.1, with the read-only register ``LINK_ERRORS``, and two faults mended, laid out by a new run of the flow; its ports, pins, outline and LEF are those of release 1.0, and its timing models and SPEF are new. It passed every check of the sign-off command, with one target still open, the global route overflow, as the README and the release notes say.

The block is built with 32 tracker entries on a die of 544.32 x 90.72 um.
The pin table, the outline's figures and the clock arrivals of the port budgets are generated from a routed layout and its hand-off by ``make integration-notes``, and the measured figures at the end come from the release run that the release notes name.

Placement
---------

The block may be placed R0 or MY.
Any other orientation turns the lane pins away from the PHY or the host pins away from the fabric.

A mirrored (MY) copy keeps every pin on its edge, but reverses the order along the edge:

- Lane i sits in the slot 7 - i counted from the west, so the lanes run east to west.
- Inside a slot, ``tx_data<i>`` lies west of ``rx_data<i>``, and every bus has bit 0 at its east end.
- On the north edge the host request pins move to the east end and the host response pins to the west end.
- ``scan_in[k]`` and ``scan_out[k]`` stand above the slice 15 - k counted from the west.

The block does not reverse lanes, so the PHY beside a mirrored copy must number its lanes east to west as well, or the lane wires cross in the channel.

The eight lane slots are of equal width, the die width over eight, and each slot holds its lane's receive pins, clock, reset and transmit pins.
The PHY's lane pitch must therefore equal the block's lane pitch.
The pitch is fixed with the outline at RTL freeze: 68.04 um, and the PHY beside the block must place its lanes at that pitch.

Signal pins lie on M5 tracks at a fixed offset from the block's west edge, and a copy must be placed so that the chip's M5 tracks meet them.
An MY copy at x puts a pin at x + W - c, where W is the block's width and c the pin's position in the block, so its grid in x depends on the width as well as the offset.
The pins section gives both grids for the present layout.

Pins
----

.. include:: integration_pins.inc

Keep-outs and routing
---------------------

The LEF abstract obstructs the whole outline on M1 to M9, so the chip routes nothing over the block.
Inside, signals use M1 to M7, and the straps on M8 and M9 are the block's own supply pins.
The chip's wires reach the signal pins on M5 from outside the north and south edges.
The block's rows, tap cells and end cells lie 1.08 um inside its outline.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - frequency
     - source
   * - ``core_clk``
     - north, centre
     - 1.35 GHz
     - chip PLL
   * - ``emu_clk``
     - north, centre
     - 250 MHz
     - transactor fabric, asynchronous to the other clocks
   * - ``rx_clk0`` to ``rx_clk7``
     - south, slot i
     - 1.0 GHz, up to 300 ppm off
     - recovered by PHY lane i, asynchronous to one another and to the other clocks
   * - ``tx_clk``
     - south, centre
     - 1.0 GHz
     - PHY transmit PLL, asynchronous
   * - ``scan_clk``
     - north, centre
     - 200 MHz
     - chip test controller, shift and capture only

Each clock enters through a clock mux at the root of its domain, which selects ``scan_clk`` when ``test_mode`` is 1, and its tree is built to the block's limits of 380 ps insertion and 60 ps skew.
The measured figures give each clock's latest arrival at any register, and the clock arrivals under port budgets give the mean arrival from which the port budgets count.

The chip balances every clock so that the registers on both sides of a block pin see the same insertion, the 380 ps that the PHY and the transactor fabric share.
The chip's own tree ahead of a block clock pin therefore takes 380 ps less the block's mean insertion of that clock.
For ``core_clk`` and ``emu_clk`` this balances the block against the transactor fabric's tree, whose registers see 380 ps, and the clock arrivals give the chip's share ahead of each pin.
The balance is made on the mean and not on the latest register, since the port budgets count from the mean.

In shift and capture ``test_mode`` is 1 and ``scan_clk`` reaches every register of every domain.
Each domain's scan branch carries a matched delay, so that in shift the whole block is one clock domain with the core's insertion.
The same 380 ps rule holds for ``scan_clk`` against the test controller's registers.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's straps on M8 (horizontal) and M9 (vertical), 1.6 um wide at a pitch of 10.8 um over the whole outline, and the chip's grid joins them from above.
The block carries no other supply and no power switch.

The static IR drop limit of 3% per rail covers the chip's grid and the block together, because the drops add.
The chip's grid may therefore drop, at the block's M9 straps, what the block's own drop leaves of the 3%, and the measured figures give both shares.
Sign-off measures the block's drop with every M9 strap fed, so a chip grid that joins fewer straps moves part of its own drop into the block, where the block's figure does not count it.

Port budgets
------------

Each port budget counts from the mean arrival of its clock at the block's registers.
The block's constraints hold it against the register nearest that mean, which takes its early arrival E or its late arrival L, with the 5 % derates, as each check needs.
The chip balances every clock to one insertion on both sides of the pin, so at the block's pins, with the clock at its pin taken as time zero, each budget moves by L where a late clock inside the block costs time and by E where an early one does.
A reset's bound ends at its first synchronizer stage, and the timing model counts that stage's early arrival R into its check of the pin.
``kyoton_spa_clocks.csv`` gives T, E and L of each clock and R of each reset, in each mode and corner, counted from the block's pin with the edge of a BUFx4_ASAP7_75t_R but without its delay.
T lies midway between the early and late derates.

.. include:: integration_arrivals.inc


.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - block's budget outside the block
     - at the block's pins
   * - ``rx_data<i>``
     - ``rx_clk<i>``
     - input delay 450 ps max, 0 min
     - 450 + L max, E min
   * - ``tx_data<i>``
     - ``tx_clk``
     - output delay 500 ps max, 0 min
     - 500 - E max, -L min
   * - ``host_req_*``, ``host_rsp_*``
     - ``emu_clk``
     - input and output delay 1,600 ps max, 0 min
     - inputs 1,600 + L max, E min; outputs 1,600 - E max, -L min
   * - ``core_rst_n``, ``emu_rst_n``, ``tx_rst_n``, ``rx_rst_n<i>``
     - the domain's own
     - 600 ps from the pin to the first synchronizer stage, all of it inside the block, and no hold check
     - 600 - R, with the clock's latency set aside
   * - ``scan_in`` in shift
     - ``scan_clk``
     - input delay 1,000 ps max, 0 min
     - 1,000 + L max, E min
   * - every output in shift
     - ``scan_clk``
     - output delay 1,000 ps max, 0 min
     - 1,000 - E max, -L min
   * - ``scan_in`` in functional mode
     - ``core_clk``
     - 100 ps from the clock edge at the pin
     - 100 ps, unchanged
   * - ``scan_out`` in functional mode
     - none
     - false path
     - false path

The block's sign-off drives every input with a BUFx4_ASAP7_75t_R and loads every output with 5 fF.
The hand-off models and constraints carry no driver, so that the chip's own drivers count at the top, and a weaker driver or a heavier load takes time from these budgets.
The hand-off constraints of each mode hold the same budgets against the reference register nearest the mean, and read alone at the chip's top level.

Resets and test mode
--------------------

Every reset pin is active low and asynchronous, and is sampled by its own domain's clock into a reset synchronizer next to the pin.
The clocks must run while a reset is low, because the reset acts synchronously inside.
A reset must stay low for at least three cycles of its domain's clock, the shortest that the testbench applies.

At power-on all resets are low with the clocks running.
Every FIFO between two domains reopens once both its sides are out of reset, so the order of release is free by design, but the testbench simulates only one order: the lane resets first, then ``tx_rst_n``, ``emu_rst_n`` and ``core_rst_n``, a few nanoseconds apart.
The link then initialises, the block holds its requests back for the quiet time, and the first host response is ``TAGS_VOID``.
In operation each domain may be reset alone while the others run, and the interface note gives what each reset does at the ports.

The root clock muxes are plain multiplexers, so ``test_mode`` may change only while ``scan_clk`` and every functional clock are held low.
A scan test runs in this order:

#. Hold ``core_clk``, ``emu_clk``, ``tx_clk``, ``rx_clk0`` to ``rx_clk7`` and ``scan_clk`` low.
#. Set ``test_mode`` to 1, and hold every reset high.
#. Shift with ``scan_en`` at 1 and ``scan_clk`` at up to 200 MHz, with the functional data inputs held.
#. Capture with ``scan_en`` at 0 and one or more ``scan_clk`` pulses.
#. To leave, hold ``scan_clk`` low, set ``test_mode`` to 0, start the functional clocks and reset every domain, since the registers hold scan data.

Scan
----

The block has 16 scan chains, stitched by location in 16 slices from west to east.
``scan_in[k]`` feeds chain k and the chain's last flop drives ``scan_out[k]``, whose pins stand above slice k.
Every scan flop (SDFH) has only an inverting output, so each chain inverts at every flop.
A lockup latch joins two domains wherever a chain crosses between them, and ``scan_en`` opens every clock gate in shift.
In functional mode the scan outputs follow the last flop of their chain, so the chip must not use them then.

The chain lengths are in the measured figures.

Views
-----

``make views`` writes the hand-off of one routed database into ``build/flow/handoff/`` with a manifest of each file's size and SHA-256 and the commit that wrote it.
The release notes list the files of the release.

- The GDS holds the SRAMs as empty cells of their own names, because the kit has no layout for them.
- The timing models exist for the functional and shift modes at SS and FF, each written in a session that held that corner alone, from constraints without driving cells.
- The timing models leave out exceptions that end at or pass through pins inside the block, so the functional model cannot carry the bounds on the scan inputs, which end at SI pins.
- Capture has constraints but no timing model, so it is timed flat.
- The SPEF of both corners comes from the kit's one set of extraction rules.
- The timing models carry the 5 % derates on every arc, like the block's own timing, and every output is launched by a register.
- ``kyoton_spa_clocks.csv`` gives the arrivals T, E, L and R of the port budgets, counted from the block's pin with the edge of a BUFx4_ASAP7_75t_R but without its delay, which the chip times itself.

The views have been read back at a small chip top with two copies, in a fresh session for each mode and corner (``make check-chip-top``), and each mode's constraints have been read alone on the netlist and SPEF.
The record of the hand-off read-back gives the results.
With the budgets placed as above, no port group of either copy reads more than 0.59 ps better than the block's own timing, in func and shift at SS and FF, and ``make check-chip-top`` fails any group that reads more than 2 ps better.
With the views of release 1.1 the outputs read 1.6 to 23.6 ps worse than in the block, which takes credit for the clock path that the launching register shares with its reference register, and a timing model cannot carry that credit.
The record of the timing models that read better than the block gives the figures.

Measured figures
----------------

.. list-table:: Measured figures
   :header-rows: 1

   * - figure
     - value
     - source
   * - ``core_clk`` insertion, latest arrival
     - 309.6 to 354.5 ps, skew 44.8 ps
     - ``make check-clocks``, SS, release run of commit 885ab03
   * - ``emu_clk`` insertion, latest arrival
     - 270.1 to 283.6 ps, skew 13.4 ps
     - same
   * - ``tx_clk`` insertion, latest arrival
     - 248.4 to 267.5 ps, skew 19.1 ps
     - same
   * - ``rx_clk0`` to ``rx_clk7`` insertion, latest arrival
     - 141.1 to 171.6 ps, skew 9.7 ps at most
     - same
   * - ``scan_clk`` insertion in shift and capture, latest arrival
     - 318.2 to 371.1 ps, skew 52.9 ps
     - same
   * - static IR drop of the block
     - 1.53 % (10.7 mV) on VDD
     - sign-off, release run of commit 885ab03
   * - static IR drop left to the chip's grid
     - 1.47 % on VDD
     - 3 % less the block's drop
   * - power, workload
     - 292.6 mW, 253.1 mW of it in the SRAMs (estimate)
     - sign-off, release run of commit 885ab03
   * - scan chains
     - 16 of 1,721 to 1,722 flops
     - ``make check-scan``, release run of commit 885ab03
   * - chip-top read-back, worst port slack
     - setup +178.8 ps (transmit lanes, SS), hold +5.2 ps (scan inputs, shift, SS)
     - ``make check-chip-top``, views of the release run of commit 885ab03
   * - models against the block's own port timing
     - at most 0.59 ps better (tolerance 2 ps); 64.5 ps better with the views of release 1.0
     - same

The latest arrivals are at SS with the late derate and the port's BUFx4 driver.
The latest arrivals of ``core_clk`` include the SRAM clock pins, whose views are typical only, and are estimates.
