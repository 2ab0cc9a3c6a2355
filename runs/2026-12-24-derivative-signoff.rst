Sign-off of the derivative, first run
=====================================

``make derivative-signoff`` in the working build, on the routed layout of run 10 of the floorplan record (commit 3c38708 with the later documents; ``final.def`` SHA-256 ``bdf25d3a...``), with the bench fixes of ``LINK_ERRORS`` merged.
It rebuilt the layout byte for byte from the settings (same ``final.def``), wrote the named copy and its views (cell ``kyoton_spa_128``), and ran the sign-off command with six jobs, on a machine that also ran a CI trial and a second layout for part of the time.
The sign-off run took 2 h 14 min.

.. code-block:: text

   FAIL  slack        53 of 54 items passed, 2088 s
           fail hold/capture/FF: -0.003609 ns (at least 0), host_req_data[125] to u_host.u_request.skid_data[125]$_DFFE_PP_/D; 12 of 70466 endpoints miss
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kyoton_spa_128: run once with --record, and commit it
   SIGNOFF FAIL kyoton_spa_128 (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, design, size, bench (26 of 26), coverage, mutants, gatesim (24 of 24), placement, structure, grid, crossings, macros, routing, lvs, drc, equiv, rtl, electrical, parasitics, corners, power, ir, clocks, constrained, sdc, exceptions and goals.

Cause and fix
-------------

The 12 misses are host request inputs into the emu domain's skid register in capture mode at FF.
The port budget counts from a core register near the clock's mean (212.2 ps at FF), while the skid register is clocked on the scan clock's emu branch at 258.7 ps, and the flow's capture repair after global routing, on placement estimates, had left these paths about 20 ps better than sign-off read them.
The derivative's copy of the scan hold stage now repairs the host request inputs with 20 ps more margin in capture mode, as the frozen stage already does for the scan inputs in shift (``derivative/flow/scan_hold.patch``, commit 418a4fe).
This changes the layout from the scan hold stage on only; the clock trees are those of run 10.

The rebuilt layout (run 11, ``final.def`` SHA-256 ``dd1dadb7...``) passed ``signoff run --only slack`` (54 of 54, from a configuration copy that names its folder; not committed) and the project's checks that ``make derivative-signoff`` runs after the command.
The record row is written by a whole run with ``RECORD=--record``, which has not been made.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - run 10, whole sign-off
     - run 11, slack only
     - release 1.1
   * - setup, func SS
     - +85.2 ps
     - +85.2 ps
     - +60.0 ps
   * - hold at FF: func, shift, capture
     - +8.3, +6.5, -3.6 ps
     - +7.5, +7.5, +1.0 ps
     - +3.5, +4.7, +4.7 ps
   * - hold at SS: func, shift, capture
     - +44.3, +12.2, +12.2 ps
     - +45.8, +14.0, +14.0 ps
     - +28.1, +21.4, +7.4 ps
   * - placed cells, cell area
     - 104,097, 20,149 um2
     - 
     - 85,047, 16,331 um2
   * - die
     - 544.32 x 98.82 um (53,790 um2)
     - 
     - 544.32 x 90.72 um
   * - read lines per us, workload
     - 123.7
     - 
     - 30.4
   * - issues a cycle after a stall
     - 0.93
     - 
     - not measured
   * - power, workload (estimate)
     - 301.7 mW
     - 
     - 292.5 mW
   * - static IR drop
     - 1.36 %
     - 
     - 1.53 %
   * - mutants caught, all and control
     - 96.7 %, 85.0 %
     - 
     - 96.7 %, 85.0 %

Project checks on run 11 (``make derivative-checks``): route (no overflow, no marker), clocks in func, shift and capture (``core_clk`` 303.1 to 356.5 ps, ``scan_clk`` 323.0 to 376.4 ps, 53.4 ps), scan shift (16 chains), SLVT 11.8 %, Gray buses (22; on run 10 the worst delay was 302.2 ps and the worst spread 32.2 ps), equivalence of the routed netlist with its RTL, floorplan, four-state start, pins and spare cells all pass; the SDC of each mode reads back alone.

Hold against release 1.0
------------------------

Release 1.0 left +10.4 ps at FF in func and +11.2 ps in shift and capture; run 11 leaves +7.5, +7.5 and +1.0 ps.
The scan hops set the shift figure: with the shift and capture margin raised from 16 to 30 ps, a trial layout took 21,037 hold buffers in shift mode and 7,813 in capture mode, against 2,036 and 209, so it was dropped.
Raising the functional margin and the capture margin of the other ports without that cost is not done yet.

Still open
----------

- A whole sign-off run of run 11 with ``--record``, and then ``--release``, on a clean checkout.
- Hold at FF below release 1.0's margins, as above.
- The hand-off views, integration notes and release notes of 2.0 from that run.
