Whole sign-off runs of the routed layout
========================================

The first routed layouts went through the whole sign-off command, ``signoff run signoff/kyoton_spa.toml`` with 8 to 10 jobs, about an hour a run.
Each run's misses were mended in the flow or listed, and the last run judged the layout of commit dbc16b2.

First run (layout of the first routed run of the new order)
-----------------------------------------------------------

.. code-block:: text

   FAIL  crossings    8648 crossings with no [[crossing]] entry
   FAIL  electrical   slew/func/SS: 1120 pins over; worst gen_lane[1].u_lane_tx.carry[17]$_DFF_P_/SE 0.4807 ns (at most 0.32)
                      port_buffers: 68 ports meet logic with no buffer or pad between
   FAIL  slack        hold/shift/SS: -0.64672 ns, scan_in[2] to gen_lane[1].u_lane_rx.u_align.bad_count[0]$_DFFE_PP_/SI; 371 of 72016 endpoints miss
   FAIL  routing      rules/Metal_Spacing/M4: 4 (replay stack seams)
   FAIL  clocks       port_skew/shift/SS/scan_clk: 0.54533 ns (at most 0.25)
   FAIL  rtl          macros: only in the final netlist: u_engine.u_queue.gen_sram[2].u_sram.u_macro

Causes and fixes:

* The crossings had no entries; they are listed by scheme.
  A second crossings run then found the lane lock flag decoded from the aligner's state ahead of its synchronizer, and the core and emu reset synchronizers' first stages feeding lockup latches; the flag is now a register, and no chain's run of a domain ends on a synchronizer's first stage.
* The scan enable had no buffer tree, since every stage held it constant; repair at placement now builds its tree, and every port meets a buffer.
* In shift mode the scan clock reached the lane domains at 700 to 849 ps and the core at about 400 ps; matched branches now bring every domain within 70 ps.
* The routing markers sat at the seams of the replay stacks, which now keep one row between their two SRAMs.

Last run (layout of commit dbc16b2)
-----------------------------------

.. code-block:: text

   PASS  placement, structure, grid, macros, parasitics, electrical, lvs, corners, equiv,
         power, gatesim, routing, ir, drc, mutants, exceptions, constrained, sdc, goals
   FAIL  crossings    qualified/...mem: scan_out[0] takes u_host.u_req_fifo.mem with no select ...
   FAIL  slack        hold/shift/SS: -0.045871 ns, scan_in[7] to u_deskew.gen_lane[3].u_fifo.mem[3][4]$_DFFE_PP_/SI; 52 of 71922 endpoints miss
   FAIL  rtl          macros: only in the final netlist: u_engine.u_queue.gen_sram[2].u_sram.u_macro (fakeram7_256x32)
   FAIL  clocks       slew/func/TT: 66.791 ps (at most 60), u_tx.u_gearbox.current[149]$_DFFE_PP_/CLK; 12 of 32918 pins over
   FAIL  record       (no runs/signoff.csv)
   SIGNOFF FAIL kyoton_spa (not signed off): 24 passed; failed: rtl, crossings, slack, clocks, record

.. list-table:: Main figures, first and last run
   :header-rows: 1

   * - figure
     - first run
     - last run
   * - setup slack, func, SS
     - met
     - +37.6 ps
   * - hold slack, func, FF
     - met
     - +4.6 ps
   * - hold slack, shift, SS
     - -646.7 ps
     - -45.9 ps
   * - electrical (slew, port buffers)
     - 7 items fail
     - pass
   * - router markers
     - 4
     - 0
   * - IR drop
     - pass
     - 1.36 % (9.5 mV)
   * - power, workload
     - pass
     - 299.8 mW
   * - clock latency, skew (sign-off's figures)
     - 
     - 426 ps, 69 ps

The crossings of the scan outputs were then listed first, with the chains' last flops as their sources, and ``signoff run --only crossings`` on the same layout passed 8 of 8 items.

What is open
------------

* Shift-mode hold, clock slew at TT, the third request-header SRAM and the record stand in the pending list with their figures.
* No whole run has been made of a layout after the listing of the scan output crossings; the next whole run with ``--record`` writes ``runs/signoff.csv``.
