# Kyoton-SPA

Kyoton-SPA is the CXL.mem speed adapter of an emulator interface chip.
It takes CXL.mem requests from an emulated host on a 256-bit stream at 250 MHz and reissues them at full rate to a memory expander over an x8, 32 GT/s link, which completes them out of order.
An ordering tracker of 32 entries keeps a read from passing an older write to its line, and tag-indexed buffers return the answers at the host's pace.
The block is one flat level, `kyoton_spa`, in ASAP7 at 1.35 GHz at the SS corner, with 29 SRAMs, on a 6:1 strip between the PHY and the transactor fabric.
Release 1.0 is built from commit ed41773 (tag `v1.0`), whose release notes give its hand-off files with their checksums, and `git checkout v1.0 && make` rebuilds its database byte for byte.
Release 1.1 adds the read-only register `LINK_ERRORS` (link error counters) as a functional ECO on that database: the patch in `eco/` goes onto a copy of the sources, and `make eco` edits the routed 1.0 database into the ECO's layout (see the ECO plan).
`make` on this commit still builds the 1.0 database first, and the ECO stops if its checksum differs from release 1.0's; `make signoff` builds the 1.0 database, the ECO and the hand-off views of release 1.1, whose release notes give their checksums.
The sign-off command's lock check compares the project with the locked limits of both levels, so a clean checkout of `v1.0` or `v1.1`, which holds only the limits of `kyoton_spa`, fails that check until `signoff/kyoton_spa_128.limits.toml` is copied into it from this commit; the rebuild itself needs nothing more.
Release 2.0 adds a second level, the full-rate derivative `kyoton_spa_128`: release 1.1's function at the planned 128 tracker entries, on a deeper strip, built beside the 1.x line from the same commit (`make derivative-signoff`; see Full-rate derivative in the specification and the derivative's section below).

![Layout of release 1.1, the ECO's routed layout (commit 50ef682), cells coloured by unit: SRAMs grey along the north edge; host interface purple, request side blue, tracker yellow, deskew orange, response side green, transmitter red, lane slots teal along the south edge](runs/layout_eco.png)

**Status: release 1.1 passes the sign-off command.** `make signoff RECORD=--record` on a clean checkout of commit 50ef682, with an empty home and build folder, rebuilt the 1.0 database with its release checksum, edited it into the ECO's layout, wrote the hand-off views from that layout, and gave SIGNOFF PASS on the ECO's configuration (29 checks passed, `frozen` among them; record: release 1.1 run).
The project's checks on the ECO's layout passed, the route check with its one listed miss, the global route overflow, so the block is not signed off in full.
The release bars (`make release`, `--release` on the ECO's configuration), run afterwards on the same clone, also gave SIGNOFF PASS with 30 checks passing, `record` among them, in 58 minutes. Commit 50ef682 carries the annotated tag `v1.1`.

The RTL of release 1.0 is frozen at commit 268a58d, with `TRACKER_ENTRIES` of 32 (see RTL freeze in the specification), and release 1.1 changes it only through the patch in `eco/`.
The block has one level, so there is no hierarchy for flat timing to cross.

## Targets and results

The table is release 1.1's. Every figure comes from the whole run of commit 50ef682 (`make signoff RECORD=--record` on a clean checkout; record: release 1.1 run): the sign-off command's figures on the ECO's configuration, the project's checks on the ECO's routed layout, and the read-back of its hand-off at a chip top. The two exceptions are the lane latency, which a unit bench measures in CI, and the starting utilisation, which was set at RTL freeze.
Timing is on extracted wires, with scan flops, 5% derates and uncertainty; paths and clock arrivals at the SRAMs rest on their typical-only views and are estimates.
Release 1.0's own figures are in its release notes at tag `v1.0`.

| target | specification | measured | check |
|---|---|---|---|
| read throughput, workload | at least 27.5 lines/us | 30.4 lines/us | sign-off bench, `+test=workload` |
| skew and ppm run: every flit, no read passes a matching write | exit criterion | 760 of 760 flits to the block and 628 of 628 from it, 0 CRC errors, 0 replays, 27 hazards checked; passes on the RTL and on the synthesized and routed netlists | sign-off bench and gatesim, `+test=skew_ppm` |
| bench runs, gate simulation | all pass | 26 of 26 bench items on the RTL; 12 tests on the synthesized and routed netlists from four starting states each, 24 of 24 | sign-off bench, gatesim |
| line and branch coverage | 90% each | 100% lines, 99.8% branches | sign-off coverage |
| mutants caught | bars of the sign-off command | 96.7% of all (29 of 30), 85% in control (17 of 20); four survivors, below; the one mutant drawn in new logic (`~flush` stuck at 1 in `crc_failed`) is caught | sign-off mutants |
| `LINK_ERRORS` | counts exact at each read, reset rules, one-edge snapshot | `replay`, `config`, `reset_core` and `reset_emu` pass (random bursts, timer replays, back-to-back reads across the carry, 16 losses of sync under a check, reads held through a core reset and in the first cycle after each reset); saturation by the counters' unit bench only | sign-off bench and extra bench |
| lane pin to deskewed word | at most 12 core cycles beyond the skew | 8.08 core cycles | `tests/unit/rx_latency_tb.sv` (CI) |
| cells | about 82,000 (estimate) | 69,516 synthesized (patched RTL), 85,047 placed (SRAMs, taps and fill left out) | sign-off size and placement |
| starting utilisation | 60% | 59.5% at synthesis of release 1.0 (cells and SRAMs over the core); 67.5% after the ECO | specification, RTL freeze; sign-off placement |
| outline | 6:1 strip, die at most 51,500 um2 | 544.32 x 90.72 um (49,381 um2), core 542.16 x 88.56 um, lane pitch 68.04 um, unchanged | sign-off size, goals and frozen |
| ECO: start and frozen items | the routed 1.0 database; ports, pins, outline, placement and clock tree kept | start checked by SHA-256 (`9be2b9f5...38bcf4df`, rebuilt unchanged); `frozen` passes, with 804 placement and 178 clock tree changes listed | sign-off frozen |
| ECO: cells added, nets rerouted | at most 2,000 and 4,000 (own targets) | 1,779 added, 804 removed; 3,992 nets rerouted | sign-off goals |
| setup, every clock and mode | no negative slack | func: +60.0 ps SS, +221.0 ps TT, +278.8 ps FF; shift and capture: +2,095.9 ps at SS | sign-off slack |
| hold, every mode | no negative slack, also at FF | func: +28.1 ps SS, +12.7 ps TT, +3.5 ps FF; shift: +21.4 ps SS, +19.3 ps TT, +4.7 ps FF; capture: +7.4 ps SS, +7.9 ps TT, +4.7 ps FF | sign-off slack |
| clock insertion and skew | 380 ps and 60 ps in each domain | `core_clk` 302.3 to 346.4 ps (44.1 ps); `emu_clk` 273.4 to 298.8 ps; `tx_clk` 226.1 to 244.4 ps; `rx_clk*` 142.8 to 158.2 ps; `scan_clk` in shift and in capture 314.9 to 371.8 ps (57.0 ps) | `make eco-check-clocks` |
| clock slew, slew and load | sign-off limits | clock pins at most 42.0 ps at TT (limit 60); slew and load pass at every corner (19 of 19) | sign-off clocks, electrical |
| global route overflow | none | **missed**: 6 gcells, one track over the adjusted capacity each (listed) | `make eco-check-route` |
| router markers, antennas | none | 0; the kit has no antenna rules | flow and sign-off routing |
| DRC, LVS | clean | DRC: 0 violations on 110 of 550 windows; LVS passes (SRAMs are black boxes) | sign-off drc, lvs |
| static IR drop | 3% per rail | 1.53% (10.7 mV), fed at the M9 supply pins | sign-off ir |
| power, workload | (estimate) | 292.5 mW at TT, 253.1 mW of it SRAM (estimate) | sign-off power |
| SLVT share | at most 25% of cells | 7.9% | `make eco-check-slvt` |
| Gray pointer buses | spread 100 ps, launch to first synchronizer 600 ps | worst 309.8 ps delay and 56.8 ps spread (lane 3's `wr_gray`), 22 buses, routed parasitics | `make eco-check-gray` |
| scan chains | 16, balanced | 16 of 1,718 flops each, all shift | `make eco-check-scan` |
| equivalence with the RTL | proved | routed netlist proved equal to the patched synthesis and that to the patched RTL (clock muxes in functional mode, scan outputs left out); sign-off equiv and rtl pass | sign-off equiv and rtl, `make eco-check-equivalence-synthesis` and `eco-check-equivalence-netlists` |
| hand-off read back at a chip top | every port group within its budget, and no model better than the block's own timing | 68 paths in func and shift at SS and FF pass, worst setup +153.3 ps, worst hold +3.9 ps; no model reads more than 0.58 ps better than the block (tolerance 2 ps) | `make check-chip-top LAYOUT_FROM=build/eco` |

What is open stands in `signoff/pending` and in the records under `runs/`.

## Full-rate derivative `kyoton_spa_128`

![Layout of the derivative, routed, cells coloured by unit as above: the tracker (yellow) at the centre-west, the response side (green and purple) under its SRAMs over the deskew unit (orange), the transmitter (red) at the east end](runs/layout_128.png)

The derivative keeps the host stream full: 128 tracker entries against the 1.x line's 32, on a strip 8.1 um deeper whose north edge is the transactor fabric's boundary on the chip that carries it.
Its sources are a layer over the 1.1 sources, its outline, regions, spare cells and clock trunk come from `flow/settings_128.tcl` over the frozen settings, and its hand-off names the cell `kyoton_spa_128`.
**Status: the derivative is not signed off yet.** Its first whole sign-off run (working build, layout of run 10) gave SIGNOFF FAIL with 27 checks passing: hold in capture mode at FF missed by 3.6 ps on 12 host request inputs, and the record check found no row of `runs/signoff.csv` for it, since no run has been recorded. The layout now built from this commit (run 11) repairs those inputs with more margin and passes sign-off's slack check alone and every project check, but a whole recorded run, the release bars and tag `v2.0` are still to come (record: sign-off of the derivative, first run).

Figures are from the derivative's sign-off run on run 10 and, where marked, from run 11, the layout of this commit (records: floorplan of the derivative, sign-off of the derivative).

| target | specification | measured | check |
|---|---|---|---|
| read throughput, workload | at least 110 lines/us | 123.7 lines/us; 0.93 issues a cycle after a long stall | sign-off bench, `+test=workload` |
| bench, gate simulation | all pass | 26 of 26 items; 24 of 24 gate simulations | sign-off bench, gatesim |
| coverage, mutants | sign-off bars | 100 % lines; 96.7 % of mutants, 85 % in control (the four 1.x survivors) | sign-off coverage, mutants |
| outline | die at most 56,000 um2, 60 % start, 1.x width and pins | 544.32 x 98.82 um (53,790 um2), 59.9 % at synthesis, 1,103 pins at their 1.1 places | sign-off goals; `make derivative-check-pins` |
| cells | about 100,000 placed (estimate) | 84,191 synthesized, 104,097 placed, of which 1,024 spare cells | sign-off size |
| setup | no negative slack | +85.2 ps at SS in func (run 11) | sign-off slack |
| hold at FF | no negative slack; release 1.0 kept +10.4 ps in func and +11.2 ps in shift and capture | run 11: func +7.5, shift +7.5, capture +1.0 ps; run 10: capture **-3.6 ps** | sign-off slack |
| clocks | 380 ps and 60 ps in each domain and mode | `core_clk` 303.1 to 356.5 ps; `scan_clk` in shift and capture 323.0 to 376.4 ps (53.4 ps) (run 11) | `make derivative-check-clocks` |
| global route overflow, router markers | none | 0 gcells, 0 markers (run 11) | `make derivative-check-route` |
| static IR drop, power | 3 % per rail | 1.36 %; 301.7 mW (estimate) | sign-off ir, power |
| SLVT share | at most 25 % | 11.8 % | `make derivative-check-slvt` |
| Gray pointer buses | 100 ps spread, 600 ps delay | 22 pass; worst 302.2 ps delay, 32.2 ps spread (run 10) | `make derivative-check-gray` |
| scan chains | 16, balanced | 16 of 2,059 to 2,060 flops | `make derivative-check-scan` |
| equivalence, DRC, LVS | proved, clean | routed netlist equal to its RTL; DRC and LVS pass (run 10) | sign-off equiv, rtl, drc, lvs; `make derivative-check-equivalence` |

## Open items

- The global route of the ECO's layout ends with 6 gcells one track over their adjusted capacity, in the middle band on nets that the ECO did not touch; release 1.0 left 4 after five attempts (records: closure at 32 tracker entries, link error counters ECO). The detailed route leaves no marker.
- Four mutants survive the top-level bench: the host request FIFO's `wr_open_next` inverted, the response buffer's `push_a_valid` stuck at 1, a lane's `word_valid` reset value inverted, and a lane buffer's `wr_stop_req` stuck at 1 in its clear. None changes what the ports show; unit benches catch the first, third and fourth on their internal signals, and the second is equivalent within the block (verification plan, mutants).
- Saturation of `LINK_ERRORS` is tested by the counters' unit bench only. A top-level run that saturates both halves took about an hour a run in gate simulation, so no bench that the mutant check runs catches a mutant of the saturation (design review case L4).
- The issue rate after a stall (design review case R12) can be told only at 128 entries: the derivative's bench measures 0.93 issues a cycle after a long stall clears; the 1.x line does not measure it.
- The derivative has no whole recorded sign-off run yet, so the record check fails and neither `--release` nor tag `v2.0` has been run; its hold at FF (+7.5, +7.5 and +1.0 ps in func, shift and capture) is below release 1.0's margins, which a wider shift margin could only buy with about 19,000 more hold buffers.
- The derivative's hand-off views, integration notes (`doc/integration_128.rst` is not written yet) and release notes of 2.0 wait for that run.
- CI with the derivative took 74 min 47 s in a clean-checkout trial (commit ce4f4b5, empty environment) while a sign-off run shared the machine; no trial with the machine to itself has been made, and the rows are now ordered so that the derivative's flow starts as soon as the 1.x flow ends.
- The sign-off command records a `clock_skew_ns` figure of 74.0 ps without a limit, and its help does not say how it is measured; the specification's 60 ps is held per domain by the project's clock check.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks that CI runs, side by side where they are independent, with a tally at the end (the test command; the flow runs through detailed routing and the GDS); with the ECO and its checks, the CI of commit cae8e03 passed on a clean checkout in 40 min 38 s, and a clean-checkout trial of commit 75506d9 with an empty environment, held to seven cores while a sign-off run shared the machine, passed all 41 checks in 71 min 56 s; with the derivative's 17 checks, a clean-checkout trial of commit ce4f4b5 with an empty environment passed all 58 in 74 min 47 s while a sign-off run shared the machine |
| `make` | the flow from synthesis to the routed GDS, the pictures and the hand-off views in `build/flow/handoff/` (GDS, LEF, netlist, SPEF and timing models at SS and FF, constraints of each mode, each read back alone, and a manifest of checksums), of which the views take about five minutes |
| `make check-chip-top` | two blocks at a small chip top, read from the hand-off's LEF and timing models at SS and FF and timed against the port budgets, and held to the block's own timing of its ports within 2 ps (outside CI, about half a minute); `check-chip-top-bad` and `check-chip-top-model-bad` show it rejecting a top without budgets and a model that reads faster |
| `make views LAYOUT_FROM=build/eco` | the hand-off views of a routed layout in another folder (`final.odb`, `final.def`, `final.gds`), taken as it stands and written into its `handoff/` without running the flow; `check-chip-top`, `check-handoff-sdc-bad`, `check-clocks`, `check-clocks-bad` and `release-notes` take the same variable |
| `make check-gds-repeat` | writes the GDS of the routed layout a second time and holds it to the first byte for byte, since the GDS carries no dates (CI) |
| `make integration-notes` | the pin table, outline figures and clock arrivals of the integration notes, generated from the routed layout and its hand-off (`LAYOUT_FROM=build/eco` for the ECO's layout) |
| `make release-notes` | the release notes with the release commit and the table of hand-off files from the manifest |
| `make model` | the two Murphi models and their broken variants (outside CI; needs the `rumur` package) |
| `make eco` | the ECO of release 1.1 after the base flow: patched copy of the sources in `build/eco/src`, RTL comparison, synthesis, plan, edit of the routed 1.0 database, repair, incremental route, final stage and GDS in `build/eco` (about 13 minutes in all from a clean checkout) |
| `make eco-checks` | the project's checks on the ECO's layout and patched RTL: route, clocks in func, shift and capture, scan shift, four-state start, SLVT, Gray buses, equivalence, floorplan |
| `make signoff` | the base flow and the ECO, the hand-off views of the ECO's layout, every check of the sign-off command on the ECO's configuration (`signoff/kyoton_spa_eco.toml`) and the project's checks on the ECO's layout (outside CI); `RECORD=--record` renews `runs/signoff.csv` |
| `make release` | the sign-off command's release bars on the ECO's configuration |
| `make derivative-flow-ci` | the derivative's flow through detailed routing, fill and its GDS, with the floorplan check (CI), in `build/kyoton_spa_128` |
| `make derivative-checks` | the project's checks on the derivative's routed layout: route, clocks in three modes, scan shift, SLVT, Gray buses, equivalence with its RTL, floorplan, four-state start, pins against the 1.x layout and spare cells against their list |
| `make derivative-signoff` | the derivative's layout, its named copy and hand-off views (cell `kyoton_spa_128`), the sign-off command on `signoff/kyoton_spa_128.toml` and the project's checks (outside CI); `RECORD=--record` renews `runs/signoff.csv` |
| `make derivative-release` | the release bars on the derivative's configuration |
| `make derivative-integration-notes` | the derivative's pin table, outline, clock arrivals and spare cell table for its integration notes |
| `make derivative-X` | any target X of the base flow or its checks on the derivative (`derivative-place`, `derivative-check-clocks`, ...); `derivative-handoff-X` on its named layout and hand-off |
| `make cell-classes` | the routed layout's placed cells by class, with the hold cells that each mode's repair added |

The project needs the machine's sign-off command, `signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS signs the block off.
Synthesis, layout, simulation and equivalence use the tools listed in [tools/README.rst](tools/README.rst); Verilator runs the benches, Python 3 the checks, Yosys elaborates both RTL versions for the ECO's comparison, and OpenROAD draws the pictures.
`build/` holds every result and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `tb/` | the top-level testbench, its reference model, and simulation models of the three SRAM macros |
| `tests/` | unit testbenches, the inputs of the project's own checks (`tests/cases/`), and the CI check list |
| `model/` | Murphi models of the message protocol and the issue pipeline |
| `constraints/` | constraints by mode, `func`, `shift` and `capture` |
| `flow/` | the layout's scripts by stage: floorplan, SRAM placement, pins, taps, power grid, scan, placement, clock trunk and trees, scan clock, global and detailed routing, final reports and views |
| `tools/` | the tool layer: make include, synthesis script, versions |
| `signoff/` | the sign-off configuration, its locked limits and the pending items |
| `scripts/` | the project's own checks and the check runner |
| `doc/` | specification, interface, design review, verification plan, integration notes, release notes |
| `runs/` | records of the runs that decided something, and the layout picture |
