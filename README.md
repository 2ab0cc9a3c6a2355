# Kyoton-SPA

Kyoton-SPA is the CXL.mem speed adapter of an emulator interface chip.
It takes CXL.mem requests from an emulated host on a 256-bit stream at 250 MHz and reissues them at full rate to a memory expander over an x8, 32 GT/s link, which completes them out of order.
An ordering tracker of 32 entries keeps a read from passing an older write to its line, and tag-indexed buffers return the answers at the host's pace.
The block is one flat level, `kyoton_spa`, in ASAP7 at 1.35 GHz at the SS corner, with 29 SRAMs, on a 6:1 strip between the PHY and the transactor fabric.
Release 1.2 is the block that `make` builds from this commit: the function of release 1.1, with the read-only register `LINK_ERRORS`, and two faults of 1.1 mended (credit counts that wrapped at 256, and a configuration sample that could be torn at link initialisation; design review cases G1 and G2).
It is a new run of the flow on the project's own sources, on the outline and pin places of release 1.0.
Release 1.0 was built from commit ed41773 and release 1.1, an ECO on the 1.0 database, from commit 50ef682; the release notes at those commits give their hand-off files with their checksums, and `make` there rebuilds their databases.
The ECO's patch and scripts stay in the tree outside the build and CI, and run at commit 50ef682 (see the ECO plan).
At those two commits the sign-off command's lock check, which compares the project with the locked limits of both levels, fails until `signoff/kyoton_spa_128.limits.toml` is copied in from this commit; the rebuild itself needs nothing more.
Release 2.0 adds a second level, the full-rate derivative `kyoton_spa_128`: the same function at the planned 128 tracker entries, on a deeper strip, built beside the 1.x line from the same commit; its layout and release are deferred (see the derivative's section below).

![Layout of release 1.2 (commit 885ab03) after the clock trees, cells coloured by unit: SRAMs grey along the north edge; host interface purple, request side blue, tracker yellow, deskew orange, response side green, transmitter red, lane slots teal along the south edge](runs/layout.png)

**Status: release 1.2 passes the sign-off command.** `make signoff RECORD=--record` on a clean checkout of commit 885ab03, with an empty home and build folder, built the layout and the hand-off views from synthesis and gave SIGNOFF PASS (28 checks passed; record: release 1.2 run).
The project's checks on that layout passed, the route check with its one listed miss, the global route overflow, so the block is not signed off in full.
The release bars (`make release`, `--release`), run afterwards on the same clone, also gave SIGNOFF PASS with 29 checks passing, `record` among them, in 42 minutes.

The RTL is frozen at commit 268a58d with `TRACKER_ENTRIES` of 32, and every change since has its reason in a report (see RTL freeze in the specification).
The block has one level, so there is no hierarchy for flat timing to cross.

## Targets and results

The table is release 1.2's. Every figure comes from the whole run of commit 885ab03 (`make signoff RECORD=--record` on a clean checkout with an empty home and build folder; record: release 1.2 run): the sign-off command's figures, the project's checks on the routed layout, and the read-back of its hand-off at a chip top. The two exceptions are the lane latency, which a unit bench measures in CI, and the starting utilisation, which was set at RTL freeze.
Timing is on extracted wires, with scan flops, 5% derates and uncertainty; paths and clock arrivals at the SRAMs rest on their typical-only views and are estimates.
The figures of releases 1.0 and 1.1 are in their release notes at their release commits.

| target | specification | measured | check |
|---|---|---|---|
| read throughput, workload | at least 27.5 lines/us at 32 entries (at least 110 at 128 and 160) | 30.4 lines/us | sign-off bench, `+test=workload` |
| skew and ppm run: every flit, no read passes a matching write | exit criterion | 760 of 760 flits to the block and 628 of 628 from it, 0 CRC errors, 0 replays, 27 hazards checked; passes on the RTL and on the synthesized and routed netlists | sign-off bench and gatesim, `+test=skew_ppm` |
| bench runs, gate simulation | all pass | 26 of 26 bench items on the RTL; 12 tests on the synthesized and routed netlists from four starting states each, 24 of 24 | sign-off bench, gatesim |
| line and branch coverage | 90% each | 100% lines, 99.4% branches (515 of 518; the two saturating arms of the credit counts and one arm of the block alignment are not reached) | sign-off coverage |
| mutants caught | bars of the sign-off command | 96.7% of all (29 of 30), 85% in control (17 of 20); four survivors, below; the mutant drawn in the credit counts (bit 12 of the `REQ` sum stuck at 0) is caught by the grant of 4,096 to 4,103 in `min_credit` | sign-off mutants |
| credits granted | every grant held (Credits in the interface) | grants of 255 + 1 in two flits, 256 to 263 in one flit and 4,096 to 4,103 in seventeen messages, with credit returns held back: all 16 requests of each phase reach the expander in 165 ns | sign-off bench, `+test=min_credit` |
| `QUIET_CYCLES` and `CMP_CREDITS` at link initialisation | a written value, never a mix | 36 exits from `INIT` around a change that reaches the core with its bits a cycle apart: each takes the old or the new value | `tests/unit/spa_config_crossing_tb.sv` (CI) |
| `LINK_ERRORS` | counts exact at each read, reset rules, one-edge snapshot | `replay`, `config`, `reset_core` and `reset_emu` pass; saturation by the counters' unit bench only | sign-off bench and extra bench |
| lane pin to deskewed word | at most 12 core cycles beyond the skew | 8.08 core cycles | `tests/unit/rx_latency_tb.sv` (CI) |
| cells | about 82,000 (estimate) | 69,848 synthesized, 85,595 placed (SRAMs, taps and fill left out) | sign-off size and placement |
| starting utilisation | 60% | 59.5% at synthesis of release 1.0 (cells and SRAMs over the core); 67.7% placed | specification, RTL freeze; sign-off placement |
| outline and pins | 6:1 strip, die at most 51,500 um2 | 544.32 x 90.72 um (49,381 um2), core 542.16 x 88.56 um, lane pitch 68.04 um; all 1,103 pins at their release 1.0 places, and the LEF byte for byte that of releases 1.0 and 1.1 | sign-off size and goals; `make derivative-check-pins`; hand-off manifest |
| setup, every clock and mode | no negative slack | func: +35.8 ps SS, +233.3 ps TT, +260.5 ps FF; shift and capture: +2,104.9 ps at SS | sign-off slack |
| hold, every mode | no negative slack, also at FF | func: +44.6 ps SS, +24.2 ps TT, +8.6 ps FF; shift: +14.9 ps SS, +12.8 ps TT, +6.7 ps FF; capture: +14.7 ps SS, +12.8 ps TT, +4.4 ps FF | sign-off slack |
| clock insertion and skew | 380 ps and 60 ps in each domain | `core_clk` 309.6 to 354.5 ps (44.8 ps); `emu_clk` 270.1 to 283.6 ps; `tx_clk` 248.4 to 267.5 ps; `rx_clk*` 141.1 to 171.6 ps, at most 9.7 ps in one; `scan_clk` in shift and in capture 318.2 to 371.1 ps (52.9 ps) | `make check-clocks` |
| clock slew, slew and load | sign-off limits | clock pins at most 47.6 ps at TT (limit 60); slew and load pass at every corner (19 of 19) | sign-off clocks, electrical |
| global route overflow | none | **missed**: 4 gcells, one track over the adjusted capacity each (listed) | `make check-route` |
| router markers, antennas | none | 0; the kit has no antenna rules | flow and sign-off routing |
| DRC, LVS | clean | DRC: 0 violations on 110 windows; LVS passes (SRAMs are black boxes) | sign-off drc, lvs |
| static IR drop | 3% per rail | 1.53% (10.7 mV), fed at the M9 supply pins | sign-off ir |
| power, workload | (estimate) | 292.6 mW at TT, 253.1 mW of it SRAM (estimate) | sign-off power |
| SLVT share | at most 25% of cells | 8.8% | `make check-slvt` |
| Gray pointer buses | spread 100 ps, launch to first synchronizer 600 ps | worst 310.0 ps delay (lane 3's `wr_gray`) and 31.4 ps spread (lane 4's `wr_gray`), 22 buses, routed parasitics | `make check-gray` |
| scan chains | 16, balanced | 16 of 1,721 to 1,722 flops, all shift | `make check-scan` |
| equivalence with the RTL | proved | routed netlist proved equal to the RTL (clock muxes in functional mode, scan outputs left out); sign-off equiv and rtl pass | sign-off equiv and rtl, `make check-equivalence` |
| hand-off read back at a chip top | every port group within its budget, and no model better than the block's own timing | 68 paths in func and shift at SS and FF pass, worst setup +178.8 ps, worst hold +5.2 ps; no model reads more than 0.59 ps better than the block (tolerance 2 ps) | `make check-chip-top` |

What is open stands in `signoff/pending` and in the records under `runs/`.

## Full-rate derivative `kyoton_spa_128`

![Layout of the derivative, routed from the 1.1 sources (run 11), cells coloured by unit as above: the tracker (yellow) at the centre-west, the response side (green and purple) under its SRAMs over the deskew unit (orange), the transmitter (red) at the east end](runs/layout_128.png)

The derivative keeps the host stream full: 128 tracker entries against the 1.x line's 32, on a strip 8.1 um deeper whose north edge is the transactor fabric's boundary on the chip that carries it.
Its sources are a copy of the project's sources with a default of 128 entries, its outline, regions, spare cells and clock trunk come from `flow/settings_128.tcl` over the 1.x settings, and its hand-off names the cell `kyoton_spa_128`.
**Status: the derivative is not signed off, and its layout and release are deferred.** Its figures below come from its runs on the 1.1 sources (commit 9e06f5b): the first whole sign-off run (working build, layout of run 10) gave SIGNOFF FAIL with 27 checks passing, on a hold miss in capture at FF (-3.6 ps) and a missing record, and run 11 repaired that hold and passed sign-off's slack check alone and every project check.
From this commit it builds from the 1.2 sources, and CI runs its flow and checks: that layout has 2 gcells of global route overflow beside its tracker (listed in `signoff/pending`) and no router marker, and it has not been through sign-off (record: release 1.2).

Figures are from the derivative's sign-off run on run 10 and, where marked, from run 11 (records: floorplan of the derivative, sign-off of the derivative).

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

- The global route of the 1.2 layout ends with 4 gcells one track over their adjusted capacity, in the middle band at the places of release 1.0's four, which five attempts of the 1.x closure left (records: closure at 32 tracker entries, release 1.2). The detailed route leaves no marker.
- Four mutants survive the top-level bench: the host request FIFO's `wr_open_next` inverted, the response buffer's `push_a_valid` stuck at 1, a lane's `word_valid` reset value inverted, and a lane buffer's `wr_stop_req` stuck at 1 in its clear. None changes what the ports show; unit benches catch the first, third and fourth on their internal signals, and the second is equivalent within the block (verification plan, mutants).
- Saturation of `LINK_ERRORS` is tested by the counters' unit bench only. A top-level run that saturates both halves took about an hour a run in gate simulation, so no bench that the mutant check runs catches a mutant of the saturation (design review case L4).
- The top-level bench carries bits 8 and 12 of the 16-bit credit counts (grants of 255 + 1, 256 to 263 and 4,096 to 4,103), but not bits 9 to 11 and 13 to 15 or the stop at 65,535, so a stuck bit there would survive; the mutant check drew none.
- The unit test of the configuration crossing forces the synchronizer's first stage to model the skew, and the mend holds only while the crossing's 600 ps bound holds, which the constraints and sign-off's timing carry; `spa_host_if_tb` writes its configuration values four bits below their place in the packet, so its own register checks prove less than they seem (verification plan, credit grants and the configuration crossing).
- The issue rate after a stall (design review case R12) can be told only at 128 entries: the derivative's bench measures 0.93 issues a cycle after a long stall clears; the 1.x line does not measure it.
- The derivative's layout and release are deferred. Built from the 1.2 sources it has 2 gcells of overflow (listed) and no sign-off run; its figures above are from the 1.1 sources, its hold at FF there (+7.5, +7.5 and +1.0 ps in func, shift and capture) is below release 1.0's margins, and its hand-off views, integration notes and release notes of 2.0 have not been written.
- The ECO's mended hold repair in shift and capture has run only on the 1.1 change, in the working build (record: release 1.2); the ECO is outside the build and CI.
- The sign-off command records a `clock_skew_ns` figure of 63.3 ps without a limit, and its help does not say how it is measured; the specification's 60 ps is held per domain by the project's clock check.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks that CI runs, side by side where they are independent, with a tally at the end (the test command; both levels' flows run through detailed routing and the GDS); the CI of commit 9e06f5b, with the ECO and the derivative, passed on this machine in 56 min 2 s, and a clean-checkout trial of commit 0894667 with an empty environment, without the ECO's rows, passed all 42 checks in 32 min 13 s while the release bars shared the machine |
| `make` | the flow from synthesis to the routed GDS, the pictures and the hand-off views in `build/flow/handoff/` (GDS, LEF, netlist, SPEF and timing models at SS and FF, constraints of each mode, each read back alone, and a manifest of checksums), of which the views take about five minutes |
| `make check-chip-top` | two blocks at a small chip top, read from the hand-off's LEF and timing models at SS and FF and timed against the port budgets, and held to the block's own timing of its ports within 2 ps (outside CI, about half a minute); `check-chip-top-bad` and `check-chip-top-model-bad` show it rejecting a top without budgets and a model that reads faster |
| `make views LAYOUT_FROM=folder` | the hand-off views of a routed layout in another folder (`final.odb`, `final.def`, `final.gds`), taken as it stands and written into its `handoff/` without running the flow; `check-chip-top`, `check-handoff-sdc-bad`, `check-clocks`, `check-clocks-bad` and `release-notes` take the same variable |
| `make check-gds-repeat` | writes the GDS of the routed layout a second time and holds it to the first byte for byte, since the GDS carries no dates (CI) |
| `make integration-notes` | the pin table, outline figures and clock arrivals of the integration notes, generated from the routed layout and its hand-off |
| `make release-notes` | the release notes with the release commit and the table of hand-off files from the manifest |
| `make model` | the two Murphi models and their broken variants (outside CI; needs the `rumur` package) |
| `make signoff` | the flow, the hand-off views, every check of the sign-off command on `signoff/kyoton_spa.toml` and the project's checks on the routed layout (outside CI); `RECORD=--record` renews `runs/signoff.csv` |
| `make release` | the sign-off command's release bars on `signoff/kyoton_spa.toml` |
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
| `eco/`, `flow/eco.tcl`, `flow/eco.mk`, `scripts/eco_*.py`, `scripts/rtl_changes.py`, `signoff/kyoton_spa_eco.toml` | the ECO of release 1.1 (link error counters on the 1.0 database), kept outside the build and CI; it runs at commit 50ef682, the release commit of 1.1, and its hold repair in shift and capture has been mended since (see the ECO plan) |
| `derivative/`, `flow/settings_128.tcl`, `flow/derivative.mk`, `signoff/kyoton_spa_128.toml` | the full-rate derivative's layer |
| `tools/` | the tool layer: make include, synthesis script, versions |
| `signoff/` | the sign-off configuration, its locked limits and the pending items |
| `scripts/` | the project's own checks and the check runner |
| `doc/` | specification, interface, design review, verification plan, integration notes, release notes |
| `runs/` | records of the runs that decided something, and the layout picture |
