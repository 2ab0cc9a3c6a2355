# Kyoton-SPA

Kyoton-SPA is the CXL.mem speed adapter of an emulator interface chip.
It takes CXL.mem requests from an emulated host on a 256-bit stream at 250 MHz and reissues them at full rate to a memory expander over an x8, 32 GT/s link, which completes them out of order.
An ordering tracker of 32 entries keeps a read from passing an older write to its line, and tag-indexed buffers return the answers at the host's pace.
The block is one flat level, `kyoton_spa`, in ASAP7 at 1.35 GHz at the SS corner, with 29 SRAMs, on a 6:1 strip between the PHY and the transactor fabric.
Release 1.0 is in preparation; the release notes list its hand-off and what it waits for.

![Layout after the clock trees, flow run of commit bda8e3f, cells coloured by unit: SRAMs grey along the north edge; request side blue, host interface purple, tracker yellow, deskew orange, response side green, transmitter red, lane slots teal along the south edge](runs/layout.png)

**Status: not signed off.** The whole sign-off run of commit 641e10d on a clean checkout failed one check, hold in shift and capture mode at TT and FF on four ends (-34.7 ps at FF, a lane buffer's storage to its word register), and passed every check that had ended when the session stopped it: lock, design, bench, size, placement, structure, grid, coverage, crossings, LVS, parasitics, electrical, corners, power, macros, equivalence, IR drop and routing (gate simulation, DRC, mutants, the RTL check and the clock check had not ended).
Commit bda8e3f repairs shift and capture hold once more after the global route stage, and a sign-off run of its slack and electrical checks passes both (54 of 54 and 19 of 19 items); a whole sign-off run of that commit has not been made, so no hand-off has been released.
The project's own checks pass on its flow run, the route check with 4 gcells of global route overflow listed in `signoff/pending` (record: closure at 32 tracker entries).

The RTL is frozen at commit 268a58d, with `TRACKER_ENTRIES` of 32 (see RTL freeze in the specification).
The block has one level, so there is no hierarchy for flat timing to cross.

## Targets and results

Layout figures come from the flow run of commit bda8e3f (`make gds` and the project's checks), slack from the sign-off run of its slack and electrical checks, and the other sign-off figures from the whole sign-off run of commit 641e10d, whose RTL, bench and layout differ from bda8e3f only in the shift and capture hold cells added after the global route.
Timing is at the slow corner with scan flops, 5% derates and uncertainty, on extracted wires; paths and clock arrivals at the SRAMs rest on their typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| read throughput, workload | at least 27.5 lines/us | 30.0 lines/us | sign-off bench, `+test=workload` |
| skew and ppm run: every flit, no read passes a matching write | exit criterion | 693 of 693 flits to the block and 560 of 560 from it, 0 CRC errors, 0 replays, 34 reads checked behind an older write; passes on the RTL and on the routed netlist | sign-off bench and gatesim, `+test=skew_ppm` |
| bench runs, gate simulation | all pass | 26 of 26 bench items on the RTL (641e10d); gate simulation of the netlists passed 24 of 24 on commit 2c88759 and had not ended on 641e10d | sign-off bench, gatesim |
| line and branch coverage | 90% each | 99.7% lines, 99.6% branches | sign-off coverage |
| mutants caught | bars of the sign-off command | 96.7% of all (29 of 30), 85% in control (17 of 20), on commit 2c88759; four survivors, below | sign-off mutants |
| lane pin to deskewed word | at most 12 core cycles beyond the skew | 8.08 core cycles | `tests/unit/rx_latency_tb.sv` |
| cells | about 82,000 (estimate) | 69,272 synthesized, 84,072 placed (SRAMs, taps and fill left out) | synthesis; `make cell-classes` |
| starting utilisation | 60% | 59.5% at synthesis (cells and SRAMs over the core) | specification, RTL freeze |
| outline | 6:1 strip, die at most 51,500 um2 | 544.32 x 90.72 um (49,381 um2), core 542.16 x 88.56 um, lane pitch 68.04 um | specification, RTL freeze; sign-off size |
| setup, every clock and mode | no negative slack | func: +61.2 ps SS, +220.8 ps TT, +278.6 ps FF; shift and capture: +2,096 ps at SS | sign-off slack |
| hold, every mode | no negative slack, also at FF | func: +42.8 ps SS, +23.9 ps TT, +10.4 ps FF; shift and capture: +21.2 ps SS, +19.3 ps TT, +11.2 ps FF | sign-off slack |
| clock insertion and skew | 380 ps and 60 ps | `core_clk` 302.2 to 344.9 ps (42.7 ps); `emu_clk` 271.8 to 298.4 ps; `tx_clk` 226.1 to 244.4 ps; `rx_clk*` 142.8 to 158.2 ps; `scan_clk` in shift 314.9 to 371.4 ps (56.6 ps) | `make check-clocks` |
| clock slew, slew and load | sign-off limits | slew and load pass at every corner (19 of 19); sign-off's clock check, which holds clock-pin slew at TT to 60 ps, had not ended; the worst clock pin sees 57.8 ps at SS in the flow run of commit 432d821 | sign-off clocks, electrical |
| global route overflow | none | 4 gcells, one track over the reserve each (listed) | `make check-route` |
| router markers, antennas | none | 0, 0 | flow and sign-off routing |
| DRC, LVS | clean | DRC passed on commit 2c88759 (0 errors) and had not ended on 641e10d; LVS passes (SRAMs are black boxes) | sign-off drc, lvs |
| static IR drop | 3% per rail | passes; 1.53% (10.7 mV) on commit 2c88759, fed at the M9 supply pins | sign-off ir |
| power, workload | (estimate) | 292.4 mW, 253.1 mW of it SRAM, on commit 2c88759 (estimate) | sign-off power |
| SLVT share | at most 25% of cells | 7.9% | `make check-slvt` |
| Gray pointer buses | spread 100 ps, launch to first synchronizer 600 ps | worst 309.8 ps delay and 57.2 ps spread (lane 3's `wr_gray`), 22 buses, routed parasitics | `make check-gray` |
| scan chains | 16, balanced | 16 of 1,713 to 1,714 flops, all shift | `make check-scan` |
| equivalence with the RTL | proved | routed netlist proved equal (clock muxes in functional mode, scan outputs left out) | sign-off equiv, `make check-equivalence` |
| hand-off read back at a chip top | every port group within its budget | 68 paths in func and shift at SS and FF pass, worst setup +188.5 ps, worst hold +27.7 ps, on the views of commit 2c88759; the timing models read up to 64.1 ps better than the block | `make check-chip-top` |

What is open stands in `signoff/pending` and in the records under `runs/`.

## Open items

- The global route ends with 4 gcells one track over its reserve, at the seam of the deskew unit and the response side, after three attempts (record: closure at 32 tracker entries). The detailed route leaves no marker.
- Four mutants survive the top-level bench: the host request FIFO's `wr_open_next` inverted, the response buffer's `push_a_valid` stuck at 1, a lane's `word_valid` reset value inverted, and a lane buffer's `wr_stop_req` stuck at 1 in its clear. None changes what the ports show; unit benches catch the first, third and fourth on their internal signals, and the second is equivalent within the block (verification plan, mutants).
- The issue rate after a stall (design review case R12) can be told only at 128 entries.
- The hand-off's timing models read port paths up to 64 ps better than the block's own timing, so the chip should time the port paths flat or keep that margin (record of the hand-off read-back).
- Sign-off's `--release` bars need an empty pending list, which the route overflow keeps from passing.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the checks that CI runs, side by side where they are independent, with a tally at the end (the test command; the flow runs through detailed routing and the GDS); a clean checkout takes about 20 minutes on a free machine (19 min 19 s in a clean-checkout trial of the runner before the trunk work); a clean-checkout trial of commit 641e10d, at the lowest priority beside a whole sign-off run, took 46 min 54 s, with 21 checks passed and the bad inputs of the clock and Gray checks failed; those two inputs were made to fit the 32-entry layout in the commits after it |
| `make` | the flow from synthesis to the routed GDS, the pictures and the hand-off views in `build/flow/handoff/` (GDS, LEF, netlist, SPEF and timing models at SS and FF, constraints of each mode, each read back alone, and a manifest of checksums), of which the views take about five minutes |
| `make check-chip-top` | two blocks at a small chip top, read from the hand-off's LEF and timing models at SS and FF and timed against the port budgets, beside the block's own timing of its ports (outside CI, about half a minute) |
| `make release-notes` | the release notes with the release commit and the table of hand-off files from the manifest |
| `make model` | the two Murphi models and their broken variants (outside CI; needs the `rumur` package) |
| `make signoff` | the flow, the views, every check of the sign-off command and the project's own checks on the routed layout (outside CI, about 90 minutes); `RECORD=--record` renews `runs/signoff.csv` |
| `make cell-classes` | the routed layout's placed cells by class, with the hold cells that each mode's repair added |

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
| `constraints/` | constraints by mode, `func`, `shift` and `capture` |
| `flow/` | the layout's scripts by stage: floorplan, SRAM placement, pins, taps, power grid, scan, placement, clock trunk and trees, scan clock, global and detailed routing, final reports and views |
| `tools/` | the tool layer: make include, synthesis script, versions |
| `signoff/` | the sign-off configuration, its locked limits and the pending items |
| `scripts/` | the project's own checks and the check runner |
| `doc/` | specification, interface, design review, verification plan, integration notes, release notes |
| `runs/` | records of the runs that decided something, and the layout picture |
