# Kyoton-SPA

Kyoton-SPA is the CXL.mem speed adapter of an emulator interface chip.
It takes CXL.mem requests from an emulated host on a 256-bit stream at 250 MHz and reissues them at full rate to a memory expander over an x8, 32 GT/s link, which completes them out of order.
An ordering tracker keeps a read from passing an older write to its line, and tag-indexed buffers return the answers at the host's pace.
The block is one flat level, `kyoton_spa`, in ASAP7 at 1.35 GHz at the SS corner, with 29 SRAMs, on a 6:1 strip between the PHY and the transactor fabric.

![Layout after the clock trees: SRAMs grey along the north edge; tracker yellow, request side blue, host interface purple, deskew orange, transmitter red, response side green, lane slots teal along the south edge](runs/layout.png)

**Status: not signed off.** The design is placed at full size with scan chains and clock trees.
Global routing still overflows, so there is no detailed route, GDS or whole sign-off run yet, and the RTL is not frozen.
The block has one level, so there is no hierarchy for flat timing to cross.

## Targets and results

Figures come from the runs named; the sign-off, bench and check figures from the CI run on commit f61046e (records: CI run), the layout figures from the run records under `runs/`, on the RTL of that commit.
"bench" is `signoff run --only lock,design,bench`; "coverage" and "mutants" are the sign-off checks of those names; the layout figures are at the SS corner with scan flops, 5% derates and uncertainty.

| target | specification | measured | run |
|---|---|---|---|
| read throughput, workload | at least 110 lines/us | 123.6 lines/us | bench, `+test=workload` |
| bench runs | all pass | 12 of 12 | bench |
| line and branch coverage | 90% each | 99.7% lines, 99.4% branches | coverage |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 16 of 20 | mutants |
| lane pin to deskewed word | at most 12 core cycles beyond the skew | 8.08 core cycles | `tests/unit/rx_latency_tb.sv` |
| cells | about 82,000 (estimate) | 87,733 synthesized, 97,739 placed | records: clock gates |
| starting utilisation | 60% | 59.7% (67.2% after placement) | records: clock gates |
| outline | 6:1 strip | 572.56 x 95.58 um die | records: clock gates |
| setup, `core_clk` 740.7 ps | no negative slack | -38.5 ps placed, -145.8 ps at global route | records: global route |
| setup, `rx_clk*`, `tx_clk`, `emu_clk` | no negative slack | +165 to +225, +116, +243 ps placed | records: global route |
| hold | no negative slack, also at FF | +9.2 ps after the clock tree, estimated wires | records: global route |
| clock insertion and skew | 380 ps and 60 ps | `core_clk` 344 to 406 ps, 62 ps; `tx_clk` 409 to 431 ps; others met | records: clock trees |
| global route overflow | none | 149 gcells | records: global route |
| SLVT share | at most 25% of cells | 12.5% | `make check-slvt`, records: CI run |
| Gray pointer buses | spread 100 ps, launch to first synchronizer 600 ps | 14.3 ps, 122.5 ps, placement estimates | `make check-gray`, records: CI run |
| scan chains | 16, balanced | 16 of 2,054 to 2,055 flops, all shift | `make check-scan` |
| equivalence with the RTL | proved | placed netlist proved, clock muxes held in functional mode | `make check-equivalence` |
| static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas, power | clean | not run (no routed layout) | |

What is open stands in `signoff/pending` and in the records under `runs/`.

## Open items

- Detailed routing, the GDS, the hand-off views and the whole sign-off run wait for a global route without overflow; the overflow lies over the replay SRAMs and in the middle band between 250 and 500 um (records: global route).
- `core_clk` misses by 38.5 ps at placement on the tracker lookup of the response buffers, which crosses from the east side to the tracker and back in one cycle; registering the lookup in the tracker is the planned fix.
- The `core_clk` tree exceeds the 380 ps insertion cap (406 ps) and the 60 ps skew (62 ps), and `tx_clk` reaches 431 ps; the trunk is not yet tapped at each lane slot and SRAM group as planned.
- The block is above the estimate of 82,000 cells at every accepted tracker size; 128 entries are kept for the throughput goal (records: tracker size).
- The third request-header SRAM is written with zeros and never read: a queue entry holds 55 bits of fields against the plan's 96, so that macro serves no function yet.
- Scan capture (`test_mode` 1, `scan_en` 0) is not timed, and shift-mode timing of the gated flops is unchecked (second review S4).
- The equivalence check holds the clock muxes in functional mode, so their switching to `scan_clk` is not proved.
- Five mutants survive; `doc/verification.rst` gives why none can show at the ports.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks that CI runs, with a tally at the end (the test command; about 24 minutes on 15 cores) |
| `make` | synthesis, floorplan, SRAMs, pins, taps, grid, scan swap, placement, clock trees, global route and the pictures |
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
