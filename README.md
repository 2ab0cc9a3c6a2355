# Kyoton-SPA

Kyoton-SPA is the CXL.mem speed adapter of an emulator interface chip.
It takes CXL.mem requests from an emulated host on a 256-bit stream at 250 MHz and reissues them at full rate to a memory expander over an x8, 32 GT/s link, which completes them out of order.
An ordering tracker keeps a read from passing an older write to its line, and tag-indexed buffers return the answers at the host's pace.
The block is one flat level, `kyoton_spa`, in ASAP7 at 1.35 GHz at the SS corner, with 29 SRAMs, on a 6:1 strip between the PHY and the transactor fabric.

![Routed layout, cells coloured by unit: SRAMs grey along the north edge; request side blue, host interface purple, tracker yellow, deskew orange, response side green, transmitter red, lane slots teal along the south edge](runs/layout.png)

**Status: not signed off.** The full-size block is routed to a GDS with no router marker, and a whole sign-off run of it passed 24 checks (routing, DRC, LVS, IR drop, power, gate simulation, equivalence, coverage and mutants among them).
Its misses stand in `signoff/pending` with their figures: clock insertion over 380 ps, clock slew at TT, shift-mode hold and the unused third request-header SRAM.
The crossings, which that run failed on the idle scan outputs, pass with the listing of commit 3311aeb (`signoff run --only crossings` on the same layout).
The RTL is not frozen yet.
The block has one level, so there is no hierarchy for flat timing to cross.

## Targets and results

Layout and sign-off figures come from commit dbc16b2: its flow run (`make gds`) and the whole sign-off run of that layout (record: whole sign-off run).
The bench, coverage and mutant figures are from the same sign-off run; "bench" is `signoff run --only lock,design,bench`.
Timing is at the slow corner with scan flops, 5% derates and uncertainty, on extracted wires; paths through the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| read throughput, workload | at least 110 lines/us | 123.6 lines/us | sign-off bench, `+test=workload` |
| bench runs, gate simulation | all pass | 12 of 12 on RTL, 24 of 24 on the netlists | sign-off |
| line and branch coverage | 90% each | 99.7% lines, 99.4% branches | sign-off coverage |
| mutants caught | bars of the sign-off command | 96.7% of all, 80% in control | sign-off mutants |
| lane pin to deskewed word | at most 12 core cycles beyond the skew | 8.08 core cycles | `tests/unit/rx_latency_tb.sv` |
| cells | about 82,000 (estimate) | 86,975 logic cells, 106,225 placed | sign-off size and placement |
| starting utilisation | 60% | 60.6% at synthesis, 68.9% placed with scan, trees and repair | `doc/floorplan.rst`, sign-off placement |
| outline | 6:1 strip | 572.56 x 95.58 um die, 570.40 x 93.42 um core | sign-off placement |
| setup, every clock, func | no negative slack | +37.6 ps at SS (`core_clk`), +183 ps at TT, +230 ps at FF | sign-off slack |
| hold, func | no negative slack, also at FF | +41.3 ps SS, +27.5 ps TT, +4.6 ps FF | sign-off slack |
| hold, shift | no negative slack | -45.9 ps SS, -38.5 ps TT, -43.3 ps FF | sign-off slack (listed) |
| clock insertion and skew | 380 ps and 60 ps | `core_clk` 404.7 to 472.0 ps, 67.3 ps; `emu_clk` 351.7 to 402.5 ps; `rx_clk*` 157 to 187 ps; `tx_clk` 225 to 264 ps; `scan_clk` in shift 425.5 to 496.1 ps, 70.5 ps | `make check-clocks` (listed) |
| clock slew | sign-off limit | 66.8 ps at TT on 12 pins, against 60 ps | sign-off clocks (listed) |
| global route overflow | none | 1 gcell, one track over the reserve | `make check-route` (listed) |
| router markers, antennas | none | 0, 0 | flow and sign-off routing |
| DRC, LVS | clean | pass, pass (SRAMs are black boxes) | sign-off drc, lvs |
| static IR drop | 3% per rail | 1.36% (9.5 mV), fed at the M9 supply pins | sign-off ir |
| power, workload | (estimate) | 299.8 mW, 253.4 mW of it SRAM | sign-off power |
| SLVT share | at most 25% of cells | 10.3% | `make check-slvt` |
| Gray pointer buses | spread 100 ps, launch to first synchronizer 600 ps | worst 21.9 ps spread, 125.1 ps delay, 22 buses, routed parasitics | `make check-gray` |
| scan chains | 16, balanced | 16 of 2,055 to 2,056 flops, all shift | `make check-scan` |
| equivalence with the RTL | proved | routed netlist proved, clock muxes held in functional mode | sign-off equiv, `make check-equivalence` |

What is open stands in `signoff/pending` and in the records under `runs/`.

## Open items

- `core_clk` insertion (up to 472 ps) and skew (67 ps) miss 380 ps and 60 ps, as do `emu_clk` insertion (402.5 ps) and `scan_clk` in shift; three tree settings were tried (record: new unit order). A trunk of our own from the north centre is the next step.
- Shift-mode hold misses by up to 46 ps on scan inputs and short lane paths: the scan clock branches match the domains to 70 ps, and no hold repair runs in shift mode yet.
- Twelve register clock pins behind clock gates in the gearbox see 66.8 ps of clock slew at TT.
- One gcell of global route overflow is left; the detailed route clears it.
- The third request-header SRAM is written with zeros and never read (55 bits of fields against the plan's 96), so synthesis of the RTL drops it; sign-off's RTL check lists it.
- Scan capture (`test_mode` 1, `scan_en` 0) is not timed (second review S4); the equivalence check holds the clock muxes in functional mode.
- `runs/signoff.csv` is not written yet, so sign-off's record check fails; RTL freeze is not declared.
- The block is above the estimate of 82,000 cells at every accepted tracker size; 128 entries are kept for the throughput goal.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks that CI runs, with a tally at the end (the test command; the flow runs through detailed routing and the GDS) |
| `make` | the flow from synthesis to the routed GDS, the pictures and the hand-off views (LEF, Liberty at SS and FF, netlist, SPEF, SDC, GDS in `build/flow/views/`), about seven minutes |
| `make model` | the two Murphi models and their broken variants (outside CI; needs the `rumur` package) |
| `make signoff` | every check of the sign-off command (outside CI) |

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
| `doc/` | specification, interface, design review, verification plan, integration notes |
| `runs/` | records of the runs that decided something, and the layout picture |
