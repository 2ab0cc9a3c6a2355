# Kyoton-SPA

Kyoton-SPA is the CXL.mem speed adapter of an emulator interface chip.
It takes CXL.mem requests from an emulated host on a 256-bit stream at 250 MHz and reissues them at full rate to a memory expander over an x8, 32 GT/s link, which completes them out of order.
An ordering tracker keeps a read from passing an older write to its line, and tag-indexed buffers return the answers at the host's pace.
The block is one flat level, `kyoton_spa`, in ASAP7 at 1.35 GHz at the SS corner, with 29 SRAMs, on a 6:1 strip between the PHY and the transactor fabric.

![Routed layout, cells coloured by unit: SRAMs grey along the north edge; request side blue, host interface purple, tracker yellow, deskew orange, response side green, transmitter red, lane slots teal along the south edge](runs/layout.png)

**Status: not signed off.** The full-size block is routed to a GDS with no router marker, and the whole sign-off run of commit 8af5954 gave SIGNOFF PASS, with 28 checks passed and the rest not applicable (record: whole sign-off run of commit 8af5954).
Two of the project's own checks still miss and stand in `signoff/pending` with their figures: clock insertion (`core_clk` 3.2 ps over 380 ps, `scan_clk` in shift) and five gcells of global route overflow.
The RTL is frozen at commit e89aec5 (see RTL freeze in the specification).
The block has one level, so there is no hierarchy for flat timing to cross.

## Targets and results

Layout figures come from the flow run of commit 8af5954 (`make gds` and the project's checks); sign-off figures from the whole sign-off run of the same layout.
Timing is at the slow corner with scan flops, 5% derates and uncertainty, on extracted wires; paths through the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| read throughput, workload | at least 110 lines/us | 123.6 lines/us | sign-off bench, `+test=workload` |
| bench runs, gate simulation | all pass | 26 of 26 bench items on RTL, 24 of 24 gate simulation items on the netlists | sign-off bench, gatesim |
| line and branch coverage | 90% each | 99.7% lines, 99.4% branches | sign-off coverage |
| mutants caught | bars of the sign-off command | 96.7% of all (29 of 30), 80% in control (16 of 20); the survivors are listed below | sign-off mutants |
| lane pin to deskewed word | at most 12 core cycles beyond the skew | 8.08 core cycles | `tests/unit/rx_latency_tb.sv` |
| cells | about 82,000 (estimate) | 87,392 synthesized (87,197 logic), 112,012 placed | sign-off size and placement |
| starting utilisation | 60% | 59.9% at synthesis (cells and SRAMs over the core), 69.9% placed with scan, trees and repair | specification, RTL freeze; sign-off placement |
| outline | 6:1 strip | 572.56 x 95.58 um die, 570.40 x 93.42 um core | specification, RTL freeze |
| setup, every clock and mode | no negative slack | func: +32.8 ps SS, +172.9 ps TT, +217.9 ps FF; shift and capture: +2,117 ps at SS | sign-off slack |
| hold, every mode | no negative slack, also at FF | func: +47.5 ps SS, +25.3 ps TT, +1.7 ps FF; shift and capture: +28.8 ps SS, +16.1 ps TT, +1.7 ps FF | sign-off slack |
| clock insertion and skew | 380 ps and 60 ps | `core_clk` 335.5 to 383.2 ps, 47.7 ps (listed); `emu_clk` 292.8 to 331.7 ps; `tx_clk` 238.5 to 254.2 ps; `rx_clk*` 151.0 to 168.4 ps; `scan_clk` in shift 322.0 to 392.9 ps, 70.9 ps (listed) | `make check-clocks` |
| clock slew, slew and load | sign-off limits | pass; clock slew at most 36.4 ps | sign-off clocks, electrical |
| global route overflow | none | 5 gcells, one track over the reserve each (listed) | `make check-route` |
| router markers, antennas | none | 0, 0 | flow and sign-off routing |
| DRC, LVS | clean | pass, pass (SRAMs are black boxes) | sign-off drc, lvs |
| static IR drop | 3% per rail | 1.36% on VDD (9.5 mV), 1.22% on VSS, fed at the M9 supply pins | sign-off ir |
| power, workload | (estimate) | 300.7 mW, 253.4 mW of it SRAM | sign-off power |
| SLVT share | at most 25% of cells | 9.2% | `make check-slvt` |
| Gray pointer buses | spread 100 ps, launch to first synchronizer 600 ps | worst 30.0 ps spread, 231.8 ps delay, 22 buses, routed parasitics | `make check-gray` |
| scan chains | 16, balanced | 16 of 2,055 to 2,056 flops, all shift | `make check-scan` |
| equivalence with the RTL | proved | routed netlist proved, clock muxes held in functional mode | sign-off equiv, `make check-equivalence` |

What is open stands in `signoff/pending` and in the records under `runs/`.

## Open items

- `core_clk` insertion reaches 383.2 ps against 380 ps with the buffer that sign-off asks for at its port; without it the same tree reached 365.0 ps. The tree builder's spread from one placement to the next (up to 30 ps at the same settings) is as large as the margin (record: clock insertion and test-mode hold).
- `scan_clk` in shift reaches 392.9 ps with 70.9 ps of skew: the lane 0 branch arrives late, and the core's scan path is about 15 ps longer than its functional one.
- The `scan_clk` port meets the core mux and a BUFx4 tap directly, so it has no buffer of its own in front of the mux; sign-off's port buffer check passes it, since the port meets a buffer.
- Five gcells of global route overflow are left; the detailed route clears them.
- Five mutants survive the bench, within sign-off's bars but without a better test yet: the request FIFO's `wr_open_next` inverted (`spa_async_fifo.sv`), the response buffer's `push_a_valid` stuck at 1, a lane's `word_valid` reset value inverted, a lane buffer's `wr_stop_req` stuck at 1 in its clear, and a clock mux's `test_mode` stuck at 0 (the bench never runs in shift mode).
- The block is above the estimate of 82,000 cells at every accepted tracker size; 128 entries are kept for the throughput goal.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks that CI runs, with a tally at the end (the test command; the flow runs through detailed routing and the GDS); a clean checkout takes about an hour (62 min for commit 8af5954, sharing the machine with a whole sign-off run) |
| `make` | the flow from synthesis to the routed GDS, the pictures and the hand-off views in `build/flow/handoff/` (GDS, LEF, netlist, SPEF and timing models at SS and FF, constraints of each mode, each read back alone, and a manifest of checksums), of which the views take about five minutes |
| `make check-chip-top` | two blocks at a small chip top, read from the hand-off's LEF and timing models at SS and FF and timed against the port budgets, beside the block's own timing of its ports (outside CI, about half a minute) |
| `make release-notes` | `doc/release.rst` with the release commit and the table of hand-off files from the manifest |
| `make model` | the two Murphi models and their broken variants (outside CI; needs the `rumur` package) |
| `make signoff` | the flow, the views, every check of the sign-off command and the project's own checks on the routed layout (outside CI, about two hours); `RECORD=--record` renews `runs/signoff.csv` |

The project needs the machine's sign-off command, `signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS signs the block off.
Synthesis, layout, simulation and equivalence use the tools listed in [tools/README.rst](tools/README.rst); Verilator runs the benches, Python 3 the checks, and OpenROAD draws the pictures.
`build/` holds every result and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them in order |
| `tb/` | the top-level testbench, its reference model, and simulation models of the three SRAM macros |
| `tests/` | unit testbenches, the inputs of the project's own checks (`tests/cases/`), and the CI check list |
| `model/` | Murphi models of the message protocol and the issue pipeline |
| `constraints/` | constraints by mode, `func` and `shift` |
| `flow/` | floorplan, SRAM placement, pins, taps, power grid, scan and placement scripts |
| `tools/` | the tool layer: make include, synthesis script, versions |
| `signoff/` | the sign-off configuration, its locked limits and the pending items |
| `scripts/` | the project's own checks and the check runner |
| `doc/` | specification, interface, design review, verification plan, integration notes, release notes |
| `runs/` | records of the runs that decided something, and the layout picture |
