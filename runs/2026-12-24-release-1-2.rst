Release 1.2 run
===============

Release 1.2 mends two faults of release 1.1 in the RTL (design review cases G1 and G2) and one in the ECO's script (G3), and lays the 1.x block out once more.
These runs chose how to lay it out and gave the figures of the release.

What was run
------------

- In the working build, on the 1.1 sources with the two RTL mends as a second patch: ``make eco`` twice (the plan and script as below, then with a site of padding on each new cell).
- In the working build: ``make eco`` on the 1.1 change alone with the mended ECO script, for its log.
- In the working build: the base flow on the same sources (``make gds OUT=build/flow12 FILE_LIST=build/eco/files.f``), then ``signoff run --only slack,electrical`` on it; then the same flow from the sources in the tree (``make gds``, identical timing and checks), and ``make check-unit check-function check-xprop check-equivalence check-clocks check-scan check-gray check-slvt check-floorplan check-route``.
- A whole ``make signoff RECORD=--record`` on a clean clone of commit 152434e, and one on a clean clone of commit 885ab03, each with an empty home and an empty build folder; on the second clone ``make check-chip-top``, ``make integration-notes`` and ``make release``.

An ECO of the mends
-------------------

The two RTL mends were first built as an ECO on the 1.0 database, on top of the link error counters.
The plan stopped twice before it ran.
The patched synthesis leaves out the write credit flag of the cycle after a write (``u_engine.u_credits.rwd_two``), since no request issues in that cycle and the synthesis proves that nothing needs it, while the plan refused a changed register without a cone; and the new configuration copy sat behind a gate of the patched netlist whose name a different gate of the layout carries.
With the plan taught both cases (kept with its old logic, and a gate of its own), the ECO ran:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO of 1.1
     - ECO of 1.1 and the mends
   * - cells added by the plan, removed
     - 892, 804
     - 1,627, 1,164
   * - cells added by repair (hold: func, shift, capture)
     - 829 (353, 41, 0)
     - 1,011 (443, 54, 1)
   * - nets routed
     - 3,545
     - 5,488
   * - setup at SS after the final stage
     - +46.4 ps
     - **-36.4 ps**, 3 ends
   * - global route overflow
     - 6 gcells
     - **129 gcells**
   * - router markers
     - 0
     - 0

The worst path ran from the new configuration copy in the host interface (x 38 um) through ten stages of copied cone and repair buffers into ``u_tx.u_packer.credit_pending[4]`` (x 94 um), and the two others into ``u_tx.u_link.quiet`` and a new clock gate of the link error counters.
The overflow lay where the credit counts' new logic was packed beside the tracker: 322 cells within 40 x 12 um, 141 of them in one 10 x 10 um square, and 109 of the 129 gcells between x 220 and 260 um.
A second run that legalised every new cell with a site of room on each side gave 133 gcells and left 362 router markers, and its final stage stopped on 196 shorts in extraction.
Both faults lie in where an ECO can put new logic amid a finished layout, and a new run of the flow places it with the rest, so the release went to a new run, and the plan's two changes were left out of the tree.

A new run
---------

The base flow on the 1.2 sources stopped once, in the scan end stage: a chain ended behind a pair of inverters that repair had put on a scan net, which the stage did not follow.
The derivative's copy of that stage already followed them, so that change went into the flow's own stage.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (commit ed41773)
     - release 1.2, flow
   * - setup at SS, final stage
     - +52.2 ps
     - +28.7 ps
   * - hold, final stage (``core_clk``)
     - +21.9 ps
     - +15.9 ps
   * - sign-off slack, working build
     - +61.2 ps setup, +10.4 ps hold at FF
     - +54.1 ps setup, +9.9 ps hold at FF
   * - global route overflow
     - 4 gcells
     - 8 gcells
   * - router markers
     - 0
     - 0
   * - cell area (the flow's count)
     - 16,219 um2
     - 16,345 um2 (84,643 placed cells)
   * - SLVT share
     - 7.9 %
     - 8.7 %

The eight overflowing gcells are horizontal, one track over (one of them two), at x 244.0 um beside the tracker and x 275.9 to 276.5 um around the deskew and response regions, the same band as release 1.0's four.
No fourth attempt was made at them, since the detailed route leaves no marker and the three attempts of the 1.x closure stand; the row of ``signoff/pending`` carries the new figure.

The ECO script's hold repair
----------------------------

On the routed 1.0 database, a hold check into a scan input read in shift over the functional constraints has no timed path, and with the shift mode read alone it has one:

.. code-block:: text

   == func then shift on top
   No paths found.
   == set_mode shift
   WARNING STA-3451 all that was set under the first mode is dropped; shift starts empty.
   gen_lane[0].u_lane_rx.u_descrambler.key[17]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  201.02  245.52   44.50 (MET)

The mended script, run on the 1.1 change alone, shows the scan hops that the ECO adds in both test modes and repairs them:

.. code-block:: text

   ECO scan hops: 475 scan inputs on new or changed nets
   ECO scan hops, shift mode before repair: worst hold at the fast corner
   u_deskew.gen_lane[1].u_fifo.mem[3][9]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  238.97  244.86    5.89 (MET)
   hold buffers, shift mode after the ECO: 41
   ECO scan hops, shift mode after repair: worst hold at the fast corner
   gen_lane[3].u_lane_rx.u_elastic_buffer.mem[6][24]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)  199.97  217.88   17.91 (MET)
   hold buffers, capture mode after the ECO: 0

The repair left some ends under its 16 ps margin in both modes (``RSZ-0064``), all with positive slack.
Release 1.2 does not use the ECO, and the flow's own scan hold stage repairs both test modes of the new run.

Whole runs
----------

The first whole run, on a clean clone of commit 152434e, gave SIGNOFF PASS with 28 checks passing, and the project's checks passed.
Two findings came out of it and of the checks around it, and neither release was made from it.

- The derivative's pin check found 14 ``host_req_data`` pins one M5 track (48 nm) from their release 1.0 places. The request pins spread to the request region's east edge less 2 um, and that edge follows the units' synthesized areas, which the 1.2 sources change. The stretch now ends at release 1.0's edge, as the derivative's already did, and the rebuilt layout's 1,103 pins match the derivative's, which hold the 1.1 places. That layout has 4 gcells of overflow at release 1.0's places, and setup and hold margins of +35.8 ps and +4.4 ps.
- The mutant check caught 28 of 30 (93.3 %); the new survivor was bit 12 of the ``REQ`` credit sum stuck at 0, since no run granted 4,096 credits. ``min_credit`` gained a grant of 4,096 to 4,103 credits, which copies of the RTL with bit 12 of either sum stuck at 0 fail at six seeds.

The release run, ``make signoff RECORD=--record`` on a clean clone of commit 885ab03 with an empty home and an empty build folder, took 51 minutes:

.. code-block:: text

   PASS  bench        26 of 26 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  slack        54 of 54 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS kyoton_spa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ROUTE PASS: 1 misses, all listed
   CLOCKS PASS: 13 clocks in 3 modes within 380 ps insertion and 60 ps skew (SPEF parasitics)
   SCAN PASS: 16 chains shift their pattern through after exactly their length
   XCHECK PASS: every control output known from edge 4 after the release
   SLVT PASS: 8.8% of the cells are SLVT, within 25%
   GRAY PASS: 22 Gray buses within 600 ps and 100 ps (routed parasitics)
   floorplan check: PASS
   build/flow/final.v is equal to the RTL

On the same clone, ``make check-chip-top`` read the views back at a chip top:

.. code-block:: text

   CHIP TOP PASS: 68 paths in 4 sessions, worst setup 178.81 ps (func slow u_port0 transmit_lane_out), worst hold 5.15 ps (shift slow u_port0 scan_in); no model reads more than 0.59 ps better than the block (func slow u_port0 host_response_in setup), tolerance 2.0 ps

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (ECO, commit 50ef682)
     - release 1.2 (commit 885ab03)
   * - setup at SS, func
     - +60.0 ps
     - +35.8 ps
   * - hold at FF: func, shift, capture
     - +3.5, +4.7, +4.7 ps
     - +8.6, +6.7, +4.4 ps
   * - synthesized, placed cells
     - 69,516, 85,047
     - 69,848, 85,595
   * - global route overflow
     - 6 gcells
     - 4 gcells
   * - mutants, all and control
     - 96.7 %, 85 %
     - 96.7 %, 85 %
   * - branch coverage
     - 99.8 %
     - 99.4 %
   * - ``core_clk`` insertion, skew
     - 302.3 to 346.4 ps, 44.1 ps
     - 309.6 to 354.5 ps, 44.8 ps
   * - ``scan_clk`` in shift, skew
     - 314.9 to 371.8 ps, 57.0 ps
     - 318.2 to 371.1 ps, 52.9 ps
   * - IR drop, power
     - 1.53 %, 292.5 mW
     - 1.53 %, 292.6 mW

``make release`` on the same clone afterwards gave the release bars in 42 minutes:

.. code-block:: text

   SIGNOFF PASS kyoton_spa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative
--------------

The derivative now copies the project's sources, so it builds from the 1.2 sources.
Its flow (``make derivative-flow-ci``) and ``make derivative-checks`` in the working build passed but for the route check: 2 gcells one track over at x 173.9 um beside its tracker, against none in run 11 on the 1.1 sources, with no router marker.
The overflow is listed for the derivative, whose floorplan and sign-off are deferred.
Its function, coverage and mutant checks (``make derivative-function``, ``derivative-coverage``, ``derivative-mutants``) and its early check passed: 26 of 26 bench items with 123.7 read lines per microsecond, 100 % of lines, 96.7 % of mutants.

CI, and what was not run
------------------------

- A CI trial (``.ci/run`` with an empty environment) on a clean clone of commit 0894667, while the release bars shared the machine, passed all 42 checks in 32 min 13 s; it is the only run of the CI rows on a clean checkout of the new tree.
- Not run: gate simulation of the new bench phases at 128 entries.
- Not run: sign-off of the ECO of the mends, which was left for the new run.
