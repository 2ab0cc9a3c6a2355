Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it and reported faults that they could show.
A second review of the plan, by reading alone, added cases S1 to S4.
The change of unit order in the floorplan (the response group beside the deskew unit, the replay stacks at the east end) was reviewed the same way by a reader who had no part in it, on a trial layout; its cases are F1 to F8.
The change to 32 tracker entries, the outline derived from it and the designed ``core_clk`` trunk with its scan branches were reviewed the same way, with only the requirements, the specification and the floorplan document; its cases are T1 to T10.
The change request for release 1.1 (the ``LINK_ERRORS`` counters, built as an ECO on the routed 1.0 database) was reviewed once before it was filed, with cases L1 to L5, and twice more before it was built by readers who had only the requirements, the interface, the specification and the ECO plan, with cases E1 to E10.
The change request for release 2.0 (the derivative ``kyoton_spa_128`` at 128 tracker entries, beside the 1.x line) was reviewed once before it was filed, with cases D1 to D5, and once more before the derivative was built by a reader who had only the requirements, the plan, the request, the specification and the floorplan notes, with cases B1 to B10.
Three faults reported against release 1.1, each with a failing case, are G1 to G3; they were mended in release 1.2.
Bench runs are named by their ``+test=`` argument, as listed in the verification plan, and run at the default 32 tracker entries unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - No link credits: a partner granting 32 request credits receives reads 33 to 100 without credit, answers none, and the tracker fills.
     - serious
     - Issue needs a credit of the head's class; the partner's ``CREDIT`` messages add to the counters; the block grants and returns ``CMP`` credits.
     - bench ``min_credit`` (partner enforces credits); pipeline model with the credit stall
   * - R2
     - A write issues two cycles after its header, before its second data beat arrives 5.4 cycles later; a read's answer is queued before the flit with its last data passes CRC.
     - serious
     - A write is queued only after its second beat is written; a read's answer is queued after its fourth data slot, which only a good flit delivers.
     - bench ``write_burst`` (full-rate writes into an idle engine, CRC error on the flit with a read's last data)
   * - R3
     - The response header SRAM takes one header a cycle, but packed completions arrive at 1.4 to 2.7 a cycle and the receive path cannot stall.
     - serious
     - A 16-entry completion buffer ahead of the queue, bounded by the 16 ``CMP`` credits granted; a credit returns as a header moves into the SRAM.
     - bench ``cmp_burst``
   * - R4
     - A reset of one FIFO side clears its Gray pointer in one edge while the peer reads it, so the core pops six stale words.
     - serious
     - Reset handshake per FIFO: request, answer, then pointers clear; the FIFO reopens once both sides are out of reset.
     - FIFO unit test (each side alone, several phases); bench reset runs
   * - R5
     - A host read taken in the synchronizer window after ``core_rst_n`` falls is flushed and never answered.
     - serious
     - The handshake closes the port before the far side clears anything; no port accepts during it.
     - bench ``reset_core`` and ``reset_tx`` with traffic on the port at the reset
   * - R6
     - After a core reset a new write gets link tag 0 and is retired by a stale completion; after an emu reset the next header is taken as a data beat.
     - serious
     - Core reset ends the session and initialises the link; emu reset drops partial messages and holds ``host_req_ready`` low until old requests have drained.
     - bench ``reset_core`` and ``reset_emu`` with read-after-write checks after the reset, and the ordering check at the expander
   * - R7
     - One lane stopping overflows the other deskew FIFOs in about 10 ns, and flit framing is lost for good.
     - serious
     - Loss of sync flushes and drops flits; lanes relock, realign on the next ``SKP`` markers, framing restarts there, and a ``RETRY`` recovers the flits.
     - bench ``reset_rx`` (every lane reset alone and every lane losing lock) and ``reset_tx``
   * - R8
     - 35,000 cells in 7,900 um2 at the centre (71% at synthesis), the ends 11% full, and replay stacks 43.2 um deep in a 42 um band.
     - serious
     - Regions sized from the cell table at 65% or less; north band 43.2 um; tracker alone at the centre.
     - placement runs with a density per region (the records of runs); floorplan check
   * - R9
     - The same-cycle compare and issue path was about 847 ps with derates against 695 ps, mostly in the fan-out after the decision.
     - serious
     - Payload written every cycle into the offered entry, so the decision sets one valid bit; duplicated head address; compact region; fast cells on this cone within the SLVT cap.
     - placed timing at SS at 128 entries (met, +14 ps on ``core_clk``); the 160-entry placement is not run yet
   * - R10
     - In shift mode the scan clock reaches core registers 95 to 205 ps after lane registers, so short paths between domains need hold buffers.
     - serious
     - Each scan branch carries a matched delay so that branch and domain tree equal the core branch within 60 ps, within 380 ps in all.
     - scan clock stage of the flow (branches of strong and delay stages); shift-mode sign-off timing; clock check in shift mode
   * - R11
     - Unequal ``SKP`` lengths add 16 bytes of marker spread to 5 ns of skew, about 10 FIFO entries against seven and some margin.
     - minor
     - Deskew FIFOs of 16 entries; the partner model sends unequal ``SKP`` lengths.
     - bench ``skew_ppm`` (every flit delivered each way, no read passing a matching write)
   * - R12
     - The request queue cannot read and write its SRAM in one cycle, so issue falls to about 0.8 a cycle while the host enqueues.
     - minor
     - Dequeue wins, a register bypass serves an empty queue, and the host request FIFO absorbs waiting enqueues.
     - bench ``hazards`` at 128 entries (``TRACKER_ENTRIES=128 scripts/run_bench.sh``), issue rate after a long stall clears; at 32 entries only 31 reads can be timed and a copy of the RTL that loses an issue cycle to each enqueue passes
   * - R13
     - The lane latency budget left out the pointer's flight to its first synchronizer flop.
     - minor
     - Added: 0.14 cycles inside the slot, 11.19 cycles in all against 12.
     - receive-path latency unit test
   * - R14
     - The plan's cost per entry (150 to 190 cells) cannot give a third of the cells off at 32 entries.
     - minor
     - The plan keeps its own estimate; synthesis at two values gives the real cost.
     - first synthesis at two values of ``TRACKER_ENTRIES``
   * - R15
     - Scan outputs tied low in the RTL differ from the stitched netlist, so equivalence against the RTL fails.
     - minor
     - None in the plan; scan ports are declared as inserted and left out of the comparison.
     - equivalence check with scan outputs removed
   * - S1
     - Entries 0 to 4 valid, entry 5 offered; entry 2 retires as write A issues into 5; the rule "second lowest free after an issue" offers 5 again and overwrites A, so a later read passes A or two requests share link tag 5.
     - serious
     - The offer is kept until a request issues into it; the successor is the lowest free entry with the offer masked out.
     - tracker unit test at 32 entries (this case); pipeline model with a lower retire beside an issue; bench ``hazards`` (offer sweep of ten rounds with lower retires beside issues, tracker full 50 times)
   * - S2
     - After a core reset, a write accepted by the expander before the reset can complete after a new write to the same line, or retire a new request's entry.
     - serious
     - After link initialisation a quiet time of ``QUIET_CYCLES`` drops completions and blocks issue; the bench's partner keeps its old requests across ``INIT``.
     - bench ``reset_core``
   * - S3
     - A request taken after a core reset but before the host reads the void notice is counted by the host among the void tags, and its tag is reused.
     - serious
     - ``host_req_ready`` stays low after a core reset until the host has taken ``TAGS_VOID``.
     - bench ``reset_core`` (first response is ``TAGS_VOID``; ready low until it is taken)
   * - S4
     - Scan capture clocks every domain from ``scan_clk`` with ``scan_en`` at 0, a case that neither ``func`` nor ``shift`` times, so hold between domains is never checked.
     - serious
     - A third sign-off mode, ``capture`` (``test_mode`` 1, ``scan_en`` 0, data ports against ``scan_clk``), timed at SS, TT and FF; the flow repairs hold in ``shift`` and then in ``capture`` after the scan clock branches are matched.
     - sign-off slack in ``capture``; ``make check-gray`` for the buffers on the crossings (record: clock insertion and test-mode hold)
   * - F1
     - The ``core_clk`` tree misses both limits at the global route of the trial: 393.6 to 470.7 ps and 77 ps of skew, with the SRAM clock pins 21 to 54 ps after the registers' mean.
     - serious
     - Strong tree buffers, SRAM clock buffers BUFx8 and gate copies of at most 16 flops left insertion over 380 ps. The root buffer beside its mux, gates sized by their flops, and a scan clock without a port buffer then met both limits in both modes.
     - clock check (``make check-clocks``); records of the clock trees of the new order and of clock insertion and test-mode hold
   * - F2
     - The replay write from the packer misses by 11.6 ps: the slot bus pulls the packer west, 118 um from the pins of the far replay SRAM.
     - serious
     - No change of region: after the repair on global routes and routing, ``core_clk`` meets setup.
     - route check (``make check-route``), sign-off timing
   * - F3
     - The tracker's same-cycle compare (R9) misses by 5.2 ps at its clock gate enables in a tracker region 194 um wide.
     - serious
     - A narrower region (from 120 um) ran at 79.5 % and overflowed more; not taken. Met after routing.
     - route check, sign-off timing
   * - F4
     - The response lookup round trip misses by 1.1 ps across the deskew region.
     - serious
     - None; met after routing.
     - route check, sign-off timing
   * - F5
     - The routing comparison with the old order is not like for like: track reserves, repair on global routes and tree settings changed with the order.
     - serious
     - Stated in the record of the new order; the old order was not routed again with the new settings.
     - record of the new unit order
   * - F6
     - The trial's scripts were edited after its run, so its files did not reproduce it.
     - minor
     - Figures in the documents come from the flow run of the commit named with them.
     - records under ``runs/``
   * - F7
     - The ``rx_clk`` slacks of the trial were ``scan_in`` to SI paths, whose budget counted from the core registers' mean arrival (426.7 ps) under the 600 ps bound.
     - minor
     - The scan inputs' functional budget counts from the clock edge at the port.
     - route check
   * - F8
     - The transmit reset synchronizer stands 260 um from its pin; the floorplan document lagged the layout.
     - minor
     - The synchronizer meets its 600 ps bound by 238 ps and stays; the document was rewritten with the change.
     - sign-off timing (``constrained``)
   * - T1
     - The reason for 32 entries does not hold by the specification's own ratio: with placed cells 1.114 times synthesized, 32 entries would place about 77,200 and 48 entries about 80,600, nearer 82,000.
     - serious
     - None. The ratio came from the 128-entry layout; at 32 entries the closing flow run (commit 6e1be6d) places 83,120 cells (SRAMs, taps and fill left out), so 32 is the accepted value nearest the plan, and 48 is not an accepted size of the architecture. The specification's Size section gives the measured counts.
     - flow run of the 32-entry closure (``make cell-classes``)
   * - T2
     - The specification still gave 128 entries, a goal of 110 lines per microsecond and the first frozen outline of 54,725 um2, above the 51,500 um2 limit.
     - serious
     - The Size, throughput and RTL freeze sections were rewritten for 32 entries and the new outline.
     - specification; sign-off ``lock`` and ``bench`` (``workload`` against 27.5)
   * - T3
     - The lane pitch follows the die width (68.04 um at 32 entries, 71.57 um before), while the PHY, which does not move, sets its own pitch.
     - serious
     - The lane pitch is fixed with the outline at RTL freeze, as the plan says, and the integration notes give it as the pitch that the PHY's lanes must have; a PHY with another pitch needs a new outline.
     - integration notes; floorplan check (``make check-floorplan``, pins in their slots)
   * - T4
     - In shift mode the core's scan path was 15 ps longer than its functional one and the core reached 398 ps, so 380 ps needs the functional core at 365 ps or less.
     - serious
     - The scan clock keeps its port buffer, driving the core mux as ``core_clk``'s does; the designed trunk puts the functional core well under 365 ps, and the branches aim at the core's mean.
     - clock check in shift (``make check-clocks``)
   * - T5
     - The SRAM row, pin spans and stack rows in the floorplan document were those of the old outline.
     - minor
     - The document's tables were rewritten from the 32-entry layout.
     - floorplan document; floorplan check
   * - T6
     - The core height rule as written (root of 47,617 / 6 less the margins) gives 322 rows and 61.7 % utilisation, not the 328 rows used.
     - minor
     - The rule is stated as the smallest even row count whose 6:1 core holds the area at 60 %.
     - floorplan document; floorplan check (utilisation)
   * - T7
     - Link tags 32 to 255 at 32 entries, and a completion that names the offered but invalid entry, had no stated outcome.
     - minor
     - The specification states that such a completion names no entry in use, so the interface's rule applies: it is dropped and flagged. Retire and lookup are gated by the entry's valid bit.
     - ``spa_response_tb`` (completion with a link tag not in use); ``hazards`` (tracker full reached 50 times)
   * - T8
     - Nothing refilled an empty offer once the tracker was full.
     - minor
     - The specification states the rule that the RTL follows: while no offer is held, the lowest free entry is taken every cycle.
     - ``hazards`` (tracker full, then issue resumes); ``spa_tracker_tb``
   * - T9
     - The trunk's stage count in the floorplan document was wrong: a free register was five buffers below the mux, not four.
     - minor
     - The text gives each buffer on the way to a gated and to a free register.
     - floorplan document
   * - T10
     - The goal of 27.5 holds only for a workload of reads without hazards: a write share above 10.7 % or any hazard stall falls below it.
     - minor
     - The specification defines the workload as reads only at full host rate, with the stated expander latency; the goal covers nothing else.
     - ``workload`` (30.0 read lines per microsecond)
   * - L1
     - Counters kept in the emu domain would follow the register reset rule: three bad flits read 0 after ``emu_rst_n`` and 3 after ``core_rst_n``, and a CRC drop every 3.3 core cycles cannot be counted in ``emu_clk``.
     - serious
     - Counters in the core, cleared by ``core_rst_n`` and kept by ``emu_rst_n``; the interface names the exception in both places where it states the register rule.
     - ``reset_core``, ``reset_emu`` (reads of ``LINK_ERRORS`` around each reset)
   * - L2
     - No read can be taken during a core reset or before ``TAGS_VOID``, and a read taken just before the host side closes spans edges before and in the reset, so a test expecting one value fails a correct design.
     - serious
     - The interface allows the count from before the reset or the count since it ended for such a read, and a read presented in the reset waits on ``host_req_ready``.
     - ``reset_core`` (read held through the reset, read in the first ready cycle)
   * - L3
     - The replay count had no exact value for a ``RETRY`` that resends nothing, a ``RETRY`` in the cycle of a timer expiry, or a timer restarted at the start or end of a replay.
     - serious
     - One count for each cycle in which a replay starts; the interface states that the timer restarts when a replay starts.
     - ``replay`` (partner ``RETRY`` and withheld acknowledges); ``spa_link_errors_tb``
   * - L4
     - A counter that wraps at 0xFFFF needs 65,535 events to show, far more than the top-level bench makes.
     - serious
     - The counters' unit bench saturates both halves and runs as an extra bench of the ECO configuration. A saturation phase at the ports in ``replay`` passed on the RTL (316 us simulated) and failed copies of the RTL without the stop at 0xFFFF, but gate simulation of the routed netlist took about 59 minutes a run and gave no verdict from all ones, so it was taken out. The mutant check draws in the flattened top, so no mutant of the counters is caught by a bench that it runs, and this case stays open for the mutant check. The same run loses sync 16 times on a lone ``SKP`` marker while a bad flit is checked, which catches the mutant of ``crc_failed`` with ``~flush`` stuck at 1.
     - ``spa_link_errors_tb`` (saturation); ``replay`` (loss of sync); open for the mutant check
   * - L5
     - The 1.0 GDS carries the time it was written, so no rebuild reproduces its checksum.
     - serious
     - The GDS is written without dates from 1.1 on; the release notes say what the 1.0 GDS matches with its dates set aside.
     - GDS repeat check in CI; release notes
   * - E1
     - A core reset in mid-read that cleared the core side of the handshake would serve the held request again and reload the snapshot while the emu side samples it, mixing bits of two values.
     - serious
     - Neither synchronizer nor ``request_seen`` has a reset, so the handshake runs through a core reset; the specification says so.
     - ``reset_core`` (reads around the reset)
   * - E2
     - Read as written, a stale acknowledge could answer a read taken right after another with the first read's snapshot.
     - serious
     - The answer is loaded only while the registers hold their own request, which is raised only after the acknowledge has fallen; the specification states it.
     - ``config`` and ``replay`` (back-to-back reads during error bursts)
   * - E3
     - An ECO that compares only register inputs misses a changed clock gate enable, an output port or a macro input.
     - serious
     - The RTL comparison takes each register with its enable as written, and also compares output ports, memory writes and macro inputs; any change there other than at registers stops the plan.
     - ECO plan; equivalence of the routed ECO netlist with the patched RTL
   * - E4
     - A random comparison of two synthesized netlists proves nothing about the edited database.
     - serious
     - Random states only cross-check the RTL comparison. The routed ECO netlist is proved equal to the patched RTL in two steps, the patched synthesis against the patched RTL and the routed netlist against the patched synthesis, and by the sign-off command.
     - ``make eco-check-equivalence-synthesis`` and ``eco-check-equivalence-netlists``; sign-off ``equiv`` and ``rtl``
   * - E5
     - Hanging 75 new flops on the nearest leaf would put most of them on one or two leaf nets and move those leaves' delay by tens of picoseconds.
     - serious
     - At most three new sinks go on one leaf net, and new clock gates hang on nets that feed other gates, so each sits at the depth that the tree builder balanced for its kind.
     - clock check of the ECO layout in func, shift and capture
   * - E6
     - The ECO plan's scan rule contradicted itself: equal chains need hops across the strip, and the chain of the slice adds all new flops to one or two chains.
     - minor
     - A new flop joins the shortest chain among the links within 60 um of it, since every scan input is bounded at 600 ps in functional mode. Neighbouring chains then exchange stretches of flops at two places within 15 um each, which leaves all 16 chains at 1,718 flops.
     - scan shift and floorplan checks of the ECO layout; release 1.1 run record (chain lengths)
   * - E7
     - The specification did not say which new flops have a reset; a reset snapshot could be sampled mid-change.
     - minor
     - The snapshot and ``request_seen`` have no reset; the event flops and counters are cleared by the core reset.
     - specification; ``reset_core``
   * - E8
     - Answers were said to keep the order of requests, which contradicts free order of memory answers.
     - minor
     - Configuration answers keep their order; memory answers stay free.
     - interface
   * - E9
     - A read could not be taken while the core is in reset, as written, although ``host_req_ready`` falls only some emu cycles after the core enters reset.
     - minor
     - The interface counts the closed window from the fall of ``host_req_ready`` to ``TAGS_VOID``.
     - interface; ``reset_core``
   * - E10
     - After a very short core reset, a read taken before the host side closed can answer a count from after the reset.
     - minor
     - The interface allows the count since the reset ended as well.
     - interface; ``reset_core``
   * - D1
     - The taller strip moves the north edge 7 to 10 um into the transactor fabric, and keeping 60 % with the die goal as a pending row would give SIGNOFF OPEN, which the release bars cannot pass.
     - serious
     - The derivative goes on a chip whose fabric boundary lies at its north edge; the north pins keep their 1.1 x positions; the die goal is at most 56,000 um2, from the synthesis table.
     - outline of the derivative (specification); sign-off goals of ``kyoton_spa_128``; ``make derivative-check-pins`` and its bad case
   * - D2
     - A spare flop with tied inputs is an unclocked register, which the clock, floorplan and constrained checks fail; clocking and stitching it adds registers that the RTL does not have.
     - serious
     - Spare cells are combinational only, and the specification says how each project check treats them.
     - ``make derivative-check-spares`` and its bad case; the project's checks on the derivative's layout
   * - D3
     - "No overflow" had no feasible remedy: pin edges cannot face away from the band with R0 and MY, and every um added to the response channels takes from the centre gap.
     - serious
     - Channels sized from their pin counts within the SRAM row's budget; no overflow the aim, no router marker the bar, and the three-attempt rule.
     - SRAM channels (specification); ``make derivative-check-route`` with the overflow listed; derivative floorplan record
   * - D4
     - If the ``replay +seed=3`` failure were the design's, a new bench item would fail the 1.x sign-off, and a thirteenth run would break the design check.
     - serious
     - Design faults stay in 1.1 as an erratum and are fixed in the derivative's layer, the case added inside an existing run.
     - verification plan: the failure was the bench's, corrected in the ECO's bench; ``replay`` passes at the default seed and seeds 1 to 80
   * - D5
     - The 1.1 sources read literally at 128 entries fail sign-off, which elaborates the top with its default of 32: 5,471 unmatched registers, and ``fill_tracker`` expects 128.
     - serious
     - Generated copies of the top and the bench top with a default of 128, a design file written as the ECO's is, and a settings file over the frozen ones.
     - sign-off ``rtl`` and ``bench`` on ``signoff/kyoton_spa_128.toml``
   * - B1
     - The request pins are placed from the tracker region's west edge, which the frozen region rule moves from 96.47 to about 60 um at 128 entries, so ``host_req_data[255]`` would land about 36 um west of its 1.1 place; the first placement, with the tracker packed at its own density, had it at 91.04 um and 258 pins off their places.
     - serious
     - The request side keeps the 1.1 layout's east edge (96.47 um), and the tracker starts there.
     - ``make derivative-check-pins`` (1,103 pins against the 1.x layout) and its bad case
   * - B2
     - The frozen region rule stretches the tracker over 192 um, its far edge 248 um from the response side, which lengthens the lookup round trip by about 56 um.
     - serious
     - The tracker spans 96.47 to 260.3 um (164 um, 58 % at synthesis), against the response side's part of the band, and the response lookup path is watched at placement.
     - derivative placement record (lookup path slack at placement, global route and after routing)
   * - B3
     - One channel width sets all twelve channels in the frozen macro stage, so widening the response channels takes 12 um of the gap for each um.
     - serious
     - The channels keep 10.8 um, which their pin counts allow; clear boxes under the response channels and a strip along the group take the turning wires instead.
     - SRAM channels (specification); derivative floorplan record
   * - B4
     - The route check's pending key is shared by both levels, so one level's overflow row would be stale for the other, or hide its miss.
     - serious
     - The derivative's keys carry the prefix ``kyoton_spa_128_``, and stale rows are judged per prefix.
     - ``make derivative-check-route``; ``make check-route-bad``
   * - B5
     - The early check and the sign-off runs of CI write to fixed folders with the 1.x configuration, so the levels would overwrite each other and the derivative would be judged by the 1.x limits.
     - serious
     - The derivative's sign-off targets have their own configuration and output folders.
     - CI rows ``d128-*``
   * - B6
     - Two flows of 12 cores cannot run side by side on 15, so the derivative adds its whole flow to CI's time.
     - serious
     - The derivative's flow starts after the 1.x flow, and the CI trial's time is measured.
     - CI trial (README)
   * - B7
     - Clock stage counts sit on their steps: a scan branch gets one strong stage for each started 90 um, and the deeper strip moves branches over those steps.
     - serious
     - The derivative's scan branches use 105 um a stage, which leaves every way at least 5 um from a step; the trunk ends in 32 taps.
     - clock check of the derivative in func, shift and capture
   * - B8
     - The synthesis table's area is 413 um2 below the cells' outlines, so 354 rows would start at 60.6 %.
     - minor
     - The outline is sized from the cells' outlines: 358 rows, 59.9 %.
     - outline of the derivative; floorplan check
   * - B9
     - The ECO's synthesis stamp does not hash the RTL, and ``make TRACKER_ENTRIES=128`` builds the unpatched RTL on the 1.x outline.
     - minor
     - The derivative's synthesis stamps its own RTL copies and passes ``TRACKER_ENTRIES=128``; ``make TRACKER_ENTRIES=128`` stays what it was, a study of the frozen RTL.
     - synthesis log of the derivative (32,959 registers); sign-off ``rtl``
   * - B10
     - Nothing sets the cell name ``kyoton_spa_128``, and renaming the routed database would break what sign-off judges.
     - minor
     - Sign-off judges the layout as ``kyoton_spa``; the hand-off comes from a copy read back from its DEF under the new name, and its GDS from the routed GDS with the top cell renamed.
     - chip-top read-back of the derivative's views
   * - G1
     - The partner grants 255 and then 1 ``REQ`` and ``RWD`` credit after a core reset, and eight reads never reach the lanes: the counts and the sum of two ``CREDIT`` messages of one flit were 8 bits, so 256 credits read as 0.
     - serious
     - Counts of 16 bits that stop at 65,535, and a 9-bit sum of the messages of one flit; the range is stated in the interface's Credits section.
     - ``+test=min_credit`` (grants of 255 + 1 in two flits and 256 to 263 in one flit, credit returns held back)
   * - G2
     - ``QUIET_CYCLES`` goes from 3072 to 4096 while the link initialises; for one core cycle the synchronized bits read 0, the core leaves ``INIT`` in that cycle, skips the quiet time, and an old completion answers a new read.
     - serious
     - The core copy of both registers is loaded only from two successive synchronized samples that agree, and the crossing's 600 ps bound keeps a mixed sample to one cycle.
     - ``spa_config_crossing_tb`` (bits forced into the synchronizer's first stage one cycle apart, 36 exits from ``INIT``)
   * - G3
     - The ECO read the shift and capture constraints over the functional ones, so the constant on ``scan_clk`` and the false hold paths into ``SI`` left no scan path for its test-mode hold repair.
     - serious
     - Shift replaces the functional mode and starts empty before its repair, and capture is read on top of shift, as in the flow's scan hold stage.
     - the ECO's log on the 1.1 change (worst scan hop +5.9 ps at FF before the shift repair, 41 hold buffers); release 1.2 is a new run and uses the flow's scan hold stage
