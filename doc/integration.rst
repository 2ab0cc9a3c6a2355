Integration notes
=================

Kyoton-SPA is delivered as one hard block, ``kyoton_spa``, placed twice on the chip, once per expander port.
Each copy sits on the die edge with its lane pins facing the PHY to the south and its host pins facing the transactor fabric to the north.
The block is not signed off yet; the README says what is open.

Views
-----

The hand-off of one signed-off run is the GDS, the LEF abstract, a Liberty timing view per corner, the netlist, the SPEF and the block's constraints (``constraints/func.sdc`` and ``constraints/shift.sdc``).
``make`` builds them under ``build/``; none is committed.
The timing views are written one corner per session, from constraints without the driving cells of the slow library, so that the fast view carries the fast clock-to-output delays.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - frequency
     - relation
   * - ``core_clk``
     - north, centre
     - 1.35 GHz
     - chip PLL
   * - ``emu_clk``
     - north, centre
     - 250 MHz
     - transactor fabric, asynchronous to the rest
   * - ``scan_clk``
     - north, centre
     - 200 MHz
     - shift mode only
   * - ``tx_clk``
     - south, centre
     - 1.0 GHz
     - PHY transmit PLL, asynchronous
   * - ``rx_clk0`` to ``rx_clk7``
     - south, lane slot i
     - 1.0 GHz with up to 300 ppm
     - recovered by PHY lane i, asynchronous

Every clock reaches its registers within 380 ps of its pin, with at most 60 ps of skew, so the chip balances each clock to the 380 ps cap that the neighbours share.
Port budgets count from the mean arrival at the block's registers.

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``rx_data<i>``
     - ``rx_clk<i>``
     - 450 ps input delay
   * - ``tx_data<i>``
     - ``tx_clk``
     - 500 ps output delay
   * - ``host_req_*``, ``host_rsp_*``
     - ``emu_clk``
     - 1.6 ns input and output delay

Each port is driven by the equivalent of ``BUFx4_ASAP7_75t_R`` and loads the pin with 5 fF.

Resets and modes
----------------

Each reset pin is asynchronous and active low, and enters its domain through a synchronizer next to the pin.
A domain can be reset alone; the interface note gives what each reset does at the ports.
``test_mode`` is static: 0 in operation, 1 for scan.
``scan_en`` is 0 in operation.

Power
-----

The block's supply pins are the straps of M8 and M9, which the chip's grid feeds from above.
The static IR-drop limit of 3% per rail covers the chip and the block together, so the chip's own share of the drop must leave the block's measured drop within it.
Signals route on M1 to M7 inside the block.
