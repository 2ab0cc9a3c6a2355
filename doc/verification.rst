Verification
============

The top-level testbench drives ``kyoton_spa`` at its ports only, with the design at its default size.
It was written from the Kyoton-SPA interface and the specification, not from the RTL.
Three models surround the design: a host on the host stream, a link partner that plays the memory expander on the eight lane pairs, and a reference model that gives the expected answer of every host request.
Every run prints ``BENCH PASS`` as its last line only when every check has passed, and ``BENCH FAIL`` with a reason otherwise.

The bench has its own ``TRACKER_ENTRIES`` parameter, 32 by default, and sizes every expectation that depends on the tracker from it.
Sign-off does not let a bench override the design's parameters, so the bench's value must equal the design's default.
A run at another size goes through ``scripts/run_bench.sh``, which builds a copy of the top with that default, for example ``TRACKER_ENTRIES=128 scripts/run_bench.sh "+test=hazards"``.
A design larger than the bench's value fails on the first link tag at or above it, and a smaller one fails ``hazards``, as builds with the two values crossed showed.

Bench structure
---------------

One process makes every clock edge.
Each input is driven just after the falling edge of its own clock and each output is sampled just before the rising edge, so the bench never races the design.
Edge times are kept in picoseconds from an exact phase and half period, so a period such as 999.7 ps holds on average over the run.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - note
   * - ``core_clk``
     - ``+period_ns``, 0.7407 ns by default
     - random phase
   * - ``rx_clk0`` to ``rx_clk7``
     - 999.7 ps, 1000.3 ps in ``workload``
     - one frequency for all lanes, each lane with its own phase
   * - ``tx_clk``
     - 1000 ps
     - random phase
   * - ``emu_clk``
     - 4000 ps
     - random phase
   * - ``scan_clk``
     - 5 ns in the capture phase of ``reset_tx``, held at 0 otherwise
     - ``test_mode`` is 1 only in that phase; ``scan_en`` and ``scan_in`` are held at 0

The eight lanes come from one transmitter in the expander, so their recovered clocks share its frequency and differ in phase and skew.
Lane skew is a per-lane offset of up to 160 bits (5 ns) ahead of the first ``EIEOS``.

The workload run keeps every lane at 1000.3 ps, because it gives the activity for power and no lane may run faster than 1.0 GHz there.

Link partner
~~~~~~~~~~~~

On the receive lanes the partner sends the schedule of the interface: one ``EIEOS``, a ``SKP`` ordered set, then 17 scrambled data blocks carrying 32 flits.
An extra ``SKP`` block goes only to lanes that have had the fewest so far, so no lane ever has more than one extra block over another.
Flits are built when the first lane needs them, with the partner's current acknowledge and a fresh CRC.

On the transmit lanes the partner finds block lock at any bit offset, checks that the block keeps the schedule (one ``SKP`` block, 17 data blocks), descrambles, aligns the lanes on their ``SKP`` markers and frames flits from byte 0 of lane 0.
It checks the CRC and sequence number of every flit, acknowledges, asks for replay under the 256-cycle rule, replays from its own buffer on the block's ``RETRY``, replays on its own 1024-cycle timer, and keeps at most 127 flits unacknowledged.
After losing sync it sends one ``RETRY`` once in sync again.
While a test withholds its acknowledges, a ``RETRY`` that it sends names the held number, as a receiver that still expects that flit would.

The partner's transaction layer takes ``MEM_RD`` and ``MEM_WR`` messages and fails the run on any of these:

* a request without a credit of its class;
* a link tag issued again while in use;
* a read issued while an older write to its line is outstanding, or a write issued while an older read or write to its line is outstanding;
* a read that reaches the expander before every write to its line that the host sent ahead of it has completed there, including writes still inside the block;
* a link tag at or above ``TRACKER_ENTRIES``;
* a write whose data is not the next write to that line in host order;
* a ``CREDIT`` message that returns completion credits beyond the block's grant, or a slot or flit field that must be zero and is not.

The memory holds 64-byte lines, and a line never written holds a pattern made from its address.
A completion waits a random latency, uses one of the ``CMP`` credits that the block granted, and reads or writes the memory when it is sent.
Across a new ``INIT`` the partner clears its link state but keeps the requests that it had taken, and completes them late with credits of the new session.
A test can also hold requests at the expander until it releases them, or have the partner complete chosen writes in order with one or two ``CMP`` messages a flit.

A lane of the partner can be made to lose lock just ahead of a ``SKP`` ordered set.
The last three data blocks of a schedule then carry the invalid header 0, 0, and the ``EIEOS`` after them a random payload, so the fourth bad block ends right before the ``SKP`` block.
A lane that relocks there rather than on the next ``EIEOS`` breaks the block lock rule.

Host model
~~~~~~~~~~

The host sends ``MEM_RD``, ``MEM_WR``, ``CFG_RD`` and ``CFG_WR`` with random gaps before and between beats, and takes answers with a random ``host_rsp_ready``.
Bits 255 to 64 of each header beat carry noise.
A memory request takes a free host tag, and a configuration request may reuse any tag.
After a core reset the host waits for ``TAGS_VOID`` before it starts another message, and then voids every outstanding tag.

Reference model and scoreboard
------------------------------

The reference model takes every request in the order that its header beat moved.
A read expects the data of the newest older write to its line, and a configuration request expects the register value after it, in order.
Answers are checked as they arrive: the data of each ``RD_DATA``, the zero data of each ``WR_DONE``, the value and status of each ``CFG_DATA``, the header framing, and that no answer comes for a tag that has none owed.
At the end of a run every request must have been answered, the partner must hold no request, and every line of the expander memory must match the model.

A write outstanding at a core or emu reset may or may not reach the expander, so its line is then allowed to hold the old or the new data until the host writes it again.
A write cut short by an emu reset or by a new ``sop`` must never reach the expander.

Hazard and tracker counts
~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model sorts every memory request when its header moves by what it meets on its line: an older request that the expander has not yet completed.
A read meeting a write, a write meeting a read, a write meeting a write and a read meeting a read are counted apart.
For each read the model also keeps how many older writes to its line the host sent, and the ordering check above compares that with the writes the expander has completed when the read arrives.
A read that met a write is counted as checked when it arrives.
The partner counts the reads that find an older read of their line held at the expander, and how often every link tag comes to be in use there (the tracker is then full).

Every run prints these counts on a line starting ``hazards met``.
A core or emu reset that voids requests ends the ordering check for the rest of its run, because a voided request may never reach the expander, and the line then says so.
``hazards`` prints the counts as figures and fails when any conflict class, two reads of one line held together, or the full tracker is never reached.
``skew_ppm`` fails with fewer than 20 reads checked behind a write.

Checks around resets
~~~~~~~~~~~~~~~~~~~~

Nothing at the host ports or on ``tx_data`` is judged before the power-on reset ends, because a gate-level start state may show valid or ready until the reset has acted.
A reset pin reaches its logic through a synchronizer, so each check starts a few edges after the pin falls.

* No beat moves on ``host_req`` or ``host_rsp`` from the fifth ``emu_clk`` edge of an emu reset, or from 16 ns (four ``emu_clk`` cycles) after ``core_rst_n`` falls until it rises.
* After a core reset, power-on included, the first response that moves later than 16 ns after ``core_rst_n`` falls, and after it rises, is ``TAGS_VOID``, with zero tag, status and data, and ``host_req`` takes no beat until it has been taken.
  A configuration answer owed at the reset must still come, after ``TAGS_VOID``.
* After an emu reset ``host_req`` takes no beat while the partner still holds a request, and no answer of the old session appears.
* ``tx_data`` is zero from the sixth ``tx_clk`` edge of a tx reset, and the partner is locked again within 500 ns of its end.
* The block sends a ``RETRY`` within 600 ns of the end of a lane reset or of a lane losing lock.
* Lane lock and the in-sync bit of ``STATUS`` read 0 while a lane is held in reset, and after a lane loses lock until its next ``EIEOS`` arrives.
  A ``STATUS`` read is judged only when its header moved 30 ns or more after the lane lost lock and its answer was taken before the lane could lock again.
* In capture mode (``test_mode`` 1, ``scan_en`` 0) with every functional clock stopped, nothing moves at the ports until ``scan_clk`` runs. ``tx_data`` then changes within 8 ``scan_clk`` cycles, a tx reset clears it within 8, a core reset drops ``host_req_ready`` within 16, and ``TAGS_VOID`` is offered within 64 cycles after the core reset ends.

Each reset falls at a random phase of the other clocks, and an access follows at once.
The host keeps a request shown through a core reset.
It shares ``emu_rst_n``, so it shows nothing during an emu reset, and its first request (a ``SCRATCH`` read, expected to return 0) is seen at the first rising edge after the reset ends.
At the end of a tx or lane reset it queues a write and a read of a new line.

Runs
----

Each run is one ``+test=`` argument, with an optional ``+seed=``; ``+period_ns=`` sets ``core_clk``.
The runs are short except ``workload``, which measures over 10 us of steady traffic.

.. list-table::
   :header-rows: 1
   :widths: 14 64 22

   * - run
     - what it checks
     - review rows
   * - ``workload``
     - Reads at the full host rate, host always ready, expander latency 0.9 to 1.1 us. Prints ``FIGURE read_lines_per_us`` over 10 us after the ramp. The figure is not a pass criterion here, every other check is. All 256 host tags are in use when the host stops, so the drain may take 256 reads at the tracker's rate (10.9 us at 32 entries).
     - throughput goal
   * - ``skew_ppm``
     - 5 ns of lane skew, unequal ``SKP`` ordered sets, lanes at 999.7 ps then 1000.3 ps. Mixed traffic with 20% of requests on 8 shared lines, requests to one line completed newest first. Prints flits sent and received each way, CRC errors, ``RETRY`` flits each way, timer replays and reads checked behind a write. Fails on any error, ``RETRY`` or replay, on a flit not acknowledged or not received, on a read passing a matching write, and below 20 reads checked.
     - R11
   * - ``hazards``
     - Six shared lines, 40% writes, newer requests to a line completed before older ones. Then a write held 400 ns and a read of its line, with 140 reads sent behind them at the full host rate, so the queue drains while the host still fills it. The burst runs five times, because an ordered set on the lanes delays arrivals wherever it falls. Prints ``FIGURE issue_per_cycle_after_stall``, the best of the five rates over the reads that find a free entry (``TRACKER_ENTRIES`` less one, at most 120), and fails below 0.88. Then the offer sweep: in each round a held write stalls a read of its line with a quarter of the tracker plus 4 reads queued behind (at most 24), and that write and 3 to 15 more held writes (7 in later rounds at 32 entries) complete one or two a flit while the queue drains, so lower entries retire in the cycles of issues. Reads held at the expander raise the start of each later round (by 2 entries at 32, 5 at 128), which gives ten rounds at 32 entries. Every request must get its own answer, and ``TRACKER_ENTRIES`` reads held at the expander must all issue at the end, and no more. Prints the hazard and tracker counts as figures and fails if any is zero.
     - R12, S1
   * - ``min_credit``
     - The partner grants one ``REQ`` and one ``RWD`` credit and returns them 5 to 30 ns after each request. Then two core resets with credit returns and completions held back: a grant of 255 and then 1 of each class in two flits, two ``CREDIT`` messages in one flit adding to 256 to 263, and 4096 to 4103 in seventeen messages four to a flit, after each of which 8 reads and 8 writes must reach the expander within 600 ns and be answered.
     - R1, large grants
   * - ``write_burst``
     - 64 writes at the full host rate into an idle engine, read back, then reads with a CRC error on 40% of the flits that carry a read's last data slot.
     - R2
   * - ``cmp_burst``
     - Completions held back and sent 16 at a time, using every ``CMP`` credit at once, with a slow host.
     - R3
   * - ``replay``
     - CRC errors and lost flits towards the block, and flits from the block taken as corrupt, so both sides replay. Then, with errors off, withheld acknowledges with two timer replays and a chain of ``RETRY`` flits of which one lands in the core cycle of an expiry, bad flits and ``RETRY`` flits around the carry into bit 8, and 16 losses of sync on a lone ``SKP`` marker with a bad flit checked in or just before the cycle of the loss. Every read of ``LINK_ERRORS`` is checked against the events before and after it.
     - L3, L4, link replay
   * - ``config``
     - Every register, read-only and unlisted indexes, malformed beats and cut writes (``host_error``), ``STATUS`` in steady state, ``CMP_CREDITS`` of 8, 20 and 0 seen in the grant after a core reset, ``QUIET_CYCLES`` of 800 measured at the partner, register values after an emu reset.
     - S2
   * - ``reset_core``
     - Three core resets in mid-traffic, ``QUIET_CYCLES`` set to 1000, the partner's old requests completing after ``INIT``.
     - R4, R5, R6, S2, S3
   * - ``reset_emu``
     - Six emu resets in mid-traffic, every other one three ``emu_clk`` cycles long, each followed by a register read in the first cycle after it.
     - R4, R6
   * - ``reset_tx``
     - Three tx resets in mid-traffic. Then capture mode: the functional clocks stop low, ``test_mode`` rises and ``scan_clk`` runs, and ``tx_data``, a tx reset and a core reset must show that the tx, core and emu clock roots follow ``scan_clk``. Every domain is then reset in functional mode, as at power-on, and traffic runs again.
     - R4, R5, R7
   * - ``reset_rx``
     - Every lane reset alone, each starting at its own word of the schedule, for 5 to 80 ns. Then every lane made to lose lock just ahead of a ``SKP`` ordered set, with ``STATUS`` read while it must be unlocked, and noise on one lane. At least 16 ``STATUS`` reads must fall where a lane had to be unlocked.
     - R4, R7

A run is built with Verilator (``--binary --timing``) from the bench packages in dependency order (``spa_tb_pkg``, ``spa_ref_model``, ``spa_tb_lane``, ``spa_tb_partner``, ``spa_tb_host``, then the top ``kyoton_spa_tb``) and the RTL file list.
Every run has a watchdog on simulated time: 21 us plus the workload's drain limit for ``workload`` (31.9 us at 32 entries), 50 us for ``hazards``, 40 us for ``replay`` and 20 us for the others.

Choices where the interface is silent
-------------------------------------

* The interface lets a host port move a beat on the first three ``emu_clk`` edges after ``emu_rst_n`` falls, and the bench allows exactly that. It gives no latency on ``tx_data``, where the bench allows five ``tx_clk`` edges.
* Nor does it give the delay from a lane's pins to its lock bit in the core, so a ``STATUS`` read is judged from 30 ns after the lane lost lock, which covers the three ``emu_clk`` cycles of the ``STATUS`` synchronizers and the lane's own pipeline.
* The lane clocks are one frequency with eight phases, because one transmitter drives the eight lanes; ``skew_ppm`` moves that frequency from one side of ``core_clk`` to the other.
* The interface gives no delay from a lane's pins to the link layer. Where ``replay`` places flits against ``core_clk`` (a ``RETRY`` in the cycle of an expiry, a loss of sync in the cycle of a check), the bench assumes only that this delay is the same for every lane word while the link runs, and places them so that the outcome holds for every value of it.
* The specification gives no latency in capture mode. The limits of 8, 16 and 64 ``scan_clk`` cycles are the bench's, well above what the design needs there (``TAGS_VOID`` came 9 cycles after the core reset ended).
* What becomes of the data beats of a write whose header moved just before a core reset is not stated, so core resets are placed where the host shows no write.
* Requests still in the host request FIFO at an emu reset may be lost, so their writes are treated like voided ones.

Results at 32 entries
---------------------

The figures below come from sign-off's lock, design and bench groups (``make check-function``) on commit d07b6a0, where all twelve runs pass with their default seeds.

.. list-table::
   :header-rows: 1

   * - run
     - figure
     - value
   * - ``workload``
     - read lines per microsecond (goal at least 27.5)
     - 30.0
   * - ``skew_ppm``
     - flits to the block, sent and acknowledged
     - 693 and 693
   * - ``skew_ppm``
     - flits from the block, sent and received
     - 560 and 560
   * - ``skew_ppm``
     - CRC errors, ``RETRY`` from the block and from the partner, timer replays
     - 0, 0, 0, 0
   * - ``skew_ppm``
     - reads checked behind an older write to their line
     - 34
   * - ``hazards``
     - read after write, write after read, write after write, read after read
     - 37, 21, 19, 26
   * - ``hazards``
     - reads held at the expander beside an older read of their line
     - 8
   * - ``hazards``
     - times the tracker was full
     - 50
   * - ``hazards``
     - issue per core cycle after a stall (best of five bursts)
     - 1.02

At 32 entries only 31 reads after the stall find a free entry, which is too short a window for the issue rate.
A copy of the RTL whose request queue gives a waiting enqueue the SRAM ahead of a dequeue passes ``hazards`` at 32 entries (1.02) and fails it at 128 (0.84).
The rate check therefore stands on the run at 128 entries, where ``TRACKER_ENTRIES=128 scripts/run_bench.sh`` on the same commit passes all twelve runs, with 0.95 issues per cycle and 123.6 read lines per microsecond.

The ordering check was seen to fail once: a copy of the RTL whose tracker lets a read pass an older write to its line fails ``skew_ppm`` with a read that reached the expander before that write completed.
The reach checks of ``hazards`` and ``skew_ppm`` were seen to fail on copies of the bench with no writes in the random traffic of ``hazards`` and no shared lines in ``skew_ppm``.

Gate-level runs of the bench (sign-off's ``gatesim``) were not run here, so the capture phase of ``reset_tx`` has run on the RTL only.

Mutants and coverage
--------------------

Sign-off's coverage check (``make check-coverage``) on commit 1a16b85 counts 99.7% of lines and 99.6% of branches over all twelve runs, against 90%.

Its mutant check (``make check-mutants``) on the same commit drew 30 mutants over all modules and 20 in control logic, after replacing two that it proved equivalent.
The benches caught 29 of 30 and 17 of 20, against bars of 26 and 14.
The mutant that holds ``test_mode`` at 0 at the core clock mux is caught by the capture phase of ``reset_tx``; copies of the RTL with that mutant, or with ``test_mode`` held at 0 at the emu or tx clock mux, fail the run, and the run passes on the RTL.

Four mutants survive there, the same four as on d07b6a0.
None of them changes what the block's ports show, so no run of the top-level testbench can catch one.
A check inside the design cannot stand in that bench either, because sign-off rejects a bench that reaches inside ``dut`` and simulates each mutant in a flat netlist that keeps only the names of the top's ports.
The logic behind three of them is therefore checked in the unit tests (``make check-unit``), and each of those checks was seen to fail on a copy of the RTL with the mutant and to pass on the RTL.
Sign-off still counts all four as survivors.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - mutant, as sign-off draws it
     - why the ports cannot show it
     - check that catches it
   * - ``spa_async_fifo.sv:131``, ``~wr_open_next`` inverted in ``wr_peer_seen`` of the host request FIFO (``u_host.u_req_fifo``)
     - The flag then falls while the write side is still closed, but everything it gates (``host_req_ready``, ``TAGS_VOID``) also waits for both FIFOs to be open, and the response FIFO's own flag is ORed with it.
     - ``spa_async_fifo_tb``, which requires ``wr_peer_reset`` and ``rd_peer_reset`` to stay high until their side reopens. The copy fails at 47 ns with ``wr_peer_reset`` falling while ``wr_open`` is low.
   * - ``spa_lane_rx.sv:100``, reset value of ``word_valid`` inverted (lane 6)
     - The stale word shows during a core reset and in the first cycle after it, where the deskew unit's ``locked`` register is still 0 and flushes every deskew FIFO.
     - ``rx_latency_tb``, which requires every lane's ``word_valid`` to be low after each core clock edge in a core reset, the last one included. The copy fails with 93 errors over its two core resets.
   * - ``spa_async_fifo.sv:95``, ``wr_stop_req`` stuck at 1 in ``wr_clear`` (elastic buffer of lane 3)
     - The extra clear comes in the tail of a write stop, after the request has fallen and before its answer has, when the pointer is already zero and the write side takes nothing.
     - ``spa_async_fifo_tb``, which requires the write pointer to clear only while a stop is requested and the read side is closed. The copy fails at 151 ns. No register differs, so only this check on the clear signal catches it.
   * - ``spa_response_buffer.sv:44``, ``push_a_valid`` stuck at 1 as the write condition of ``entry_tag``
     - The extra write lands on the entry at the write pointer, which is always free, so the mutant is equivalent within the block.
     - none, kept listed as an equivalent mutant

The last two rest on invariants of the design, which were also measured.
In the tail of a write stop the unit test met 492 cycles in which the mutated clear would act, and in every one the write pointer was zero and no word was written.
In the completion buffer every entry, and the lookup and check stages behind it, holds one of at most 16 ``CMP`` credits, and a completion beyond them is dropped before the buffer.
The lookup stage is full in every cycle after one in which the buffer held an entry, so 16 entries would take 17 credits.
The buffer therefore holds at most 15 entries, and the entry at its write pointer is never one waiting to be read.
The most entries seen were 11 in ``spa_response_tb`` and 7 in the top-level runs (in ``cmp_burst``).

Link error counters
-------------------

The ``replay`` run checks ``LINK_ERRORS`` at the ports only, with the lane skew of ``skew_ppm``.
The reference model keeps every bad flit and every ``RETRY`` that the partner sends, and every replay that the partner sees the block start on its timer, each with the window in which the counter may take it.
A read must agree with the events before it was taken and after it was answered, and a read with nothing in flight must give both counts exactly.

Acknowledges held up
~~~~~~~~~~~~~~~~~~~~

The partner takes a replay that comes with no ``RETRY`` sent in the 400 ns before it as a timer expiry, and counts it.
An expiry next to a ``RETRY`` cannot be told apart from the replay that the ``RETRY`` starts, so a flit whose acknowledge waited more than 400 ns adds a replay that may or may not be counted, and the reads after it are held to bounds instead of exact values.
The timer starts again at every replay, so two expiries are at least 1024 core cycles apart.
The model therefore drops such a possible expiry when its window lies within 1024 core cycles of an expiry that the partner saw.

``replay`` with ``+seed=3`` failed at its first exact read of ``LINK_ERRORS`` (``the count was not certain at the read``) for want of this rule, so the fault was the bench's.
At 3272 ns the block took a ``RETRY`` naming flit 4 and replayed flits 4 to 17.
The partner took the replayed flit 4 as corrupt (the run injects receive errors), and the 256-cycle rule held back its next ``RETRY`` until the block had nothing more to send, so no later flit called for one.
The block's timer expired 1024 core cycles after that replay had started, and the partner saw the replay at 4050 ns and counted it.
Flit 4 had then waited 865 ns for its acknowledge, so the model also added a possible expiry between 3485 and 4150 ns, and every later read lost its exact value.
The block did what the interface states, and the read after the random errors (0x0008_0006) was the exact count.
The same fault stopped seeds 23, 47, 51, 65 and 76 among seeds 1 to 80.

Seed 17 showed a second fault of the bench.
The partner took the block's first ``PROTOCOL`` flit as corrupt while it was still in link initialisation, so it neither asked for a replay nor noted the flit's sequence number, and the timer replay 1024 cycles later went unrecorded (a read of 0x0001_0000 where no replay was due).
The partner now follows sequence numbers from the block's first ``PROTOCOL`` flit.

With both changes ``replay`` passes at the default seed and at seeds 1 to 80 on the patched RTL.
A copy of the patched RTL that counts every timer expiry twice fails ``+seed=3`` at that first exact read (0x0009_0006 where 0x0008_0006 was due).

A RETRY in the cycle of an expiry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``RETRY`` and a timer expiry in one core cycle start one replay and count one.
The two cannot be told apart at the ports from a ``RETRY`` one cycle after the expiry, which counts two, so the bench builds the case where the count is known.

While the acknowledges are withheld, after the block's second timer replay, the partner sends ``RETRY`` flits that name the held acknowledge, the oldest flit that the block keeps.
Each starts a replay and restarts the timer, so the next expiry comes 1024 core cycles after it.
From the lane clocks' edges the bench knows when the last bit of every flit is sampled on the lane that sends it last, and it puts each later ``RETRY`` of a chain on the last flit whose last bit comes less than 1024 core cycles after that of the one before, 1024 - u cycles after it.
The receive path adds a delay that the bench does not know, so such a ``RETRY`` lands in the core cycle of the expiry, or one cycle ahead of it when that delay leaves the ``RETRY`` before it within u of the end of its core cycle, but never after the expiry.
A ``RETRY`` that lands a cycle ahead puts the next one 1 - u later in its cycle, so a run of links whose values of u add up to less than the number of links less one cannot all land ahead, and one ``RETRY`` of the run meets its expiry whatever the delay.
The bench looks for a chain with such a run (mostly two links of u = 0.34, since 1024 core cycles are 758.25 lane words), with a ``RETRY`` just after the last expiry that keeps the timer from expiring meanwhile.
Every ``RETRY`` counts one replay and no expiry counts apart from them, so the read after the hold gives the count exactly, and the run fails if the partner sees a timer replay during the chain.

The chain adds about 1.5 us to ``replay``.
To keep the run short the hold now waits for two timer replays instead of three, so the timer's period is measured once (1030 core cycles between the two replays at the partner on the default seed).
``replay`` ends at 19.1 us on the default seed instead of 17.6 us, and at 18.7 us instead of 17.8 us on average over seeds 0 to 10.

The coincidence was confirmed in a copy of the bench with a monitor bound to the transmitter's link unit, which prints every accepted ``RETRY`` with the timer's value, and every cycle in which a ``RETRY`` is accepted while the timer expires.
The monitor is not part of the bench, because sign-off rejects a bench that reaches inside ``dut``.
On the default seed the second timer expiry came at 6532.17 ns, and the ``RETRY`` flits landed at 6603.28 ns with the timer at 95 (the one that keeps the timer from expiring), at 7184.73 ns with the timer at 784 (the chain's first), at 7943.21 ns in the cycle of the expiry, and at 8700.94 ns with the timer at 1022, one cycle ahead.
Over the default seed and seeds 1 to 120, every run had one or two ``RETRY`` flits in the cycle of an expiry (84 runs one, 37 two), six of them with a chain of three links, and no run had a ``RETRY`` after its expiry.
A copy of the patched RTL that counts a ``RETRY`` and an expiry in one cycle as two replays fails ``replay`` at the default seed and at seeds 1 to 10, at the read after the hold (0x000D_0009 where 0x000C_0009 was due on the default seed).

Saturation
~~~~~~~~~~

Each flit from the partner is at most one event, a bad CRC or a good ``RETRY``, so 65,535 of each kind need about 131,000 flits, or 316 us at the lanes' rate, and no faster stimulus exists at the ports.
The counters' unit bench ``spa_link_errors_tb`` saturates both halves and runs as an extra bench of the sign-off configuration.
The mutant check draws its mutants in the flattened top, which the unit bench does not instantiate, so that bench catches none of them.

A saturation phase at the ports was built into ``replay`` and passed on the RTL (patch of commit a4060a2: both halves taken past 0xFFFF by pairs of a bad flit and a ``RETRY``, exactly 0xFFF0_FFF0 on the way and 0xFFFF_FFFF at the end, 334 us simulated and 20.9 s of wall time).
The gate simulation of the sign-off command runs every bench run eight times on the two netlists, and in the whole run of commit 75506d9 each such ``replay`` took about 59 minutes on the routed netlist, while the run from all ones gave no verdict within its 20-minute limit, so ``gatesim`` failed.
The phase was therefore taken out again, and the top-level bench does not saturate the counters.

A bad flit in a loss of sync
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface counts no flit that is still being checked when the receive path loses sync, even when its failing CRC result comes in that very core cycle.
The run makes this case 16 times.
The lane sent first leads the lane sent last by 160 bits, its clock phase is set no later than that lane's, and the partner keeps the ``SKP`` ordered sets of all lanes level for this phase.

* In a chosen schedule the lane sent first alone gets a ``SKP`` ordered set ahead of data block 16, so its marker comes on lane word 64 without the others' and the path loses sync there.
* The lead hides the extra block, so words 63 and 64 reach deskew one or two core cycles apart. The CRC result of flit 29, which ends on word 63, then comes in the cycle of the loss of sync or is dropped a cycle before it.
* Each lane spends a fifth word on sync headers every 16 blocks, and a schedule in which a lane other than the first spends it between words 63 and 64 is passed over.
* Flits 28 to 31 carry a bad CRC. Flit 28 is checked two cycles ahead and counts, flit 29 must not count, and flits 30 and 31 are cut off.
* The other lanes get an extra ``SKP`` block in the next schedule, which brings them level again, and the path regains sync there.

A read after the 16 losses must give exactly 16 more CRC failures.

Words 63 and 64 come one lane clock apart, 1.35 core cycles, so they reach deskew one or two core cycles apart as the phase of ``core_clk`` at word 63 falls, and only two cycles apart put the CRC result of flit 29 in the cycle of the loss of sync.
Where that boundary lies also depends on the fixed delay of the receive path, which the bench does not know.
For each schedule the bench works out from the lane clocks' edges how many core cycles apart the two words come for every such delay over a whole core cycle, in steps of a thousandth.
It takes the schedule only while that adds a loss at a delay that still has fewer than two losses one cycle apart, or fewer than two two cycles apart, and passes it over otherwise.
After the 16 losses it prints the fewest losses one and two cycles apart over all delays (``FIGURE sync_losses_one_cycle_fewest`` and ``sync_losses_two_cycles_fewest``) and fails if either is zero.
So losses in the cycle of the check come at every seed by construction, instead of by the phase that the seed gives.

Results
~~~~~~~

The figures come from ``make build/eco/design.json`` and then ``signoff run signoff/kyoton_spa_eco.toml --only lock,design,bench --out build/signoff/bench -j 3``, ``--only mutants --out build/signoff/mutants -j 4`` and ``--only coverage --out build/signoff/coverage -j 3``.
The column before is the ECO patch of commit cae8e03, and the column after that of commit a4060a2, whose patched RTL is the same byte for byte. The after column still holds the saturation phase that was later taken out; without it the bench passes 26 of 26 in 56 s (``--only lock,design,bench``), and the losses of sync add about 6 us to ``replay``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench items passed
     - 26 of 26
     - 26 of 26
   * - bench group time
     - 49 s
     - 74 s
   * - ``replay``, simulated time and wall time
     - 11 us, 0.6 s
     - 334 us, 20.9 s
   * - all twelve runs, wall time added up
     - 8.1 s
     - 29.4 s
   * - mutants caught over all modules
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - mutants caught in control logic
     - 17 of 20 (85.0%)
     - 17 of 20 (85.0%)
   * - survivors
     - 0, 10, 97, 99, 106
     - 0, 97, 99, 106
   * - mutant check time
     - 582 s
     - 621 s
   * - lines and branches covered
     - 100%, 99.8%
     - 100%, 99.8%

The ``replay`` run of the after column, with the saturation phase, gave these figures.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - losses of sync under a check, schedules passed over
     - 16, 13
   * - ``LINK_ERRORS`` before and after the losses of sync
     - 0x0110_0110, 0x0110_0120
   * - ``LINK_ERRORS`` at 0xFFF0 and at the end
     - 0xFFF0_FFF0, 0xFFFF_FFFF
   * - events of the run, CRC failures and replays
     - 65,552 and 65,552
   * - reads checked, reads of 0xFFFF past saturation (CRC, replays)
     - 97, 23 and 22
   * - simulated time of the saturation, from the first pair to the last read
     - 316.5 us

The mutant check drew three mutants in files that the ECO changes.
Number 10, ``~flush`` stuck at 1 in ``crc_failed`` of ``spa_deskew_link.sv``, is the only one in new logic, and it survived before and is now caught by ``replay``.
Numbers 9 (the reset value of ``SCRATCH`` in ``spa_host_registers.sv``) and 12 (``choose_new`` in ``spa_tx_link.sv``) lie in logic of release 1.0 and were caught both times.
None was drawn in ``spa_link_errors.sv``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - copy of the patched RTL
     - ``replay``
   * - ``crc_failed <= check_valid & ~check_good`` in ``spa_deskew_link.sv``
     - fails at 17.3 us, reading 0x0110_0125 where 0x0110_0120 was due, so 5 of the 16 losses came in the cycle of a check
   * - the CRC counter of ``spa_link_errors.sv`` without its stop at 0xFFFF
     - fails at 332.9 us, reading 0xFFFF_0000
   * - the replay counter without its stop at 0xFFFF
     - fails at 332.9 us, reading 0x0000_FFFF

The last two copies failed only through the saturation phase, which is no longer in the top-level bench, so at the ports no check now stands against them and the unit bench alone catches them.

Which of the 16 losses came in the cycle of a check then depended on the phase of the clocks, and a seed with none of them there would have passed the first copy above.
With the choice of schedules described under a bad flit in a loss of sync, the bench reports for every receive delay at least 3 losses two cycles apart (4 or 5 at all but one of the default seed and seeds 1 to 240) and at least 7 one cycle apart.
The choice passed over more schedules than before at 9 of those 241 seeds, at most 15 more (1.2 us), and at none of the default seed and seeds 1 to 10.

A monitor bound to the deskew unit in a copy of the bench, outside the bench as for the ``RETRY`` case, counted the losses of sync that came with a failing CRC result in their cycle: 5 on the default seed, 5 at ``+seed=1`` and 6 at ``+seed=2``, and 4 to 8 at every one of the default seed and seeds 1 to 120.
The copy of the patched RTL with ``crc_failed <= check_valid & ~check_good`` fails ``replay`` at the default seed and at seeds 1 to 10, reading 0x0110_0125 or 0x0110_0126 where 0x0110_0120 was due, while the patched RTL passes at those seeds.
A copy of the bench that takes losses only where ``core_clk`` is in the first tenth of its cycle at word 63 fails at seeds 0 to 2 with ``some receive delay leaves no loss of sync one or two core cycles after the flit's last word``, and a copy that does not pass over a fifth word between words 63 and 64 fails with ``deskewed words 63 and 64 2.70 core cycles apart``.

With the exact reads at every seed, the ``RETRY`` in the cycle of an expiry and this choice of schedules, the sign-off command's groups on the patched copy gave the figures below (``make eco-function``, ``make eco-coverage`` and ``make eco-mutants``).
Gate simulation was not run, so the time that the longer ``replay`` takes on the netlists is not measured.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - lock, design and bench groups
     - all pass, bench 26 of 26 in 54 s
   * - ``replay``, simulated time on the default seed
     - 19.1 us (17.6 us before)
   * - ``replay`` at the default seed and seeds 1 to 240
     - all pass
   * - lines and branches covered
     - 100%, 99.8%
   * - mutants caught over all modules and in control logic
     - 29 of 30 (96.7%) and 17 of 20 (85.0%), the same four survivors, number 10 caught by ``replay``
   * - mutant check time
     - 555 s

Credit grants and the configuration crossing
--------------------------------------------

After the minimum-credit phase, ``min_credit`` resets the core twice with completions and credit returns held back.
The first time, the partner grants 255 and then 1 credit of each class in two successive flits.
The second time, it grants two ``CREDIT`` messages in one flit, in slots 0 and 1 or 2 and 3, that add up to between 256 and 263.
In both cases eight reads and eight writes must reach the expander within 600 ns and then be answered with the right data.
The grant less 256 is smaller than the number of requests of each class, so a count or a per-flit sum that wraps at 256 stalls them at every seed.
The first request must also come at least 100 ns after the whole grant was acknowledged, so that no request issued between the two grant flits hides the wrap.
A third core reset brings a grant of 4096 to 4103 credits of each class in seventeen ``CREDIT`` messages, four to a flit, so that bit 12 of each count is carried: the mutant check's draw of bit 12 of the ``REQ`` sum stuck at 0 survived the first two phases, and copies of the RTL with bit 12 of the ``REQ`` or the ``RWD`` sum stuck at 0 fail this phase at the default seed and seeds 1 to 5 (1 and 9 of 16 requests at the expander), while the RTL passes at those seeds.

On the 8-bit counts and sum of release 1.1 the run fails at the default seed and seeds 1 to 3 (``grant of 255 + 1 in two flits: 0 of 16 requests reached the expander within 600 ns``, and 0 to 6 of 16 for the pair in one flit), and on the mended RTL it passes at the default seed and seeds 1 to 10, with every request at the expander 165 ns after the quiet time.
Copies of the mended RTL with the 8-bit counts alone, the 8-bit sum alone or an 8-bit ``RWD`` count alone fail the first phase, the second phase and the writes of the first phase, each at the default seed and seeds 1 to 3.
The three phases add about 2.4 us of simulated time to the run.
Not covered: two ``CREDIT`` messages across the halves of a flit (slots 1 and 2), bits 9 to 11 and 13 to 15 of the counts, the stop at 65,535, and different grants of the two classes; a stuck bit among those would survive.

``spa_config_crossing_tb`` tests the configuration crossing on the host interface joined to the transmit link.
It changes ``QUIET_CYCLES`` and ``CMP_CREDITS`` while the link is in ``INIT``, either by a host write (3072 and 12 to 4096 and 3) or by an emu reset, and makes the new value reach the core with some bits one core cycle ahead of the others by forcing the synchronizer's first stage, which is the most skew that the crossing's 600 ps bound allows.
The partner's ``INIT`` is moved over every core cycle from three before to five after the mixed cycle, with the falling bits first and the rising bits first, 36 exits in all.
In every cycle, and at the exit, the core must hold exactly the old or exactly the new value of both registers, and the quiet counter must load that value.
On the crossing of release 1.1 it fails 40 checks, among them ``link leaves INIT with QUIET_CYCLES 0 CMP_CREDITS 0, quiet_count loaded with 0``; on the mended crossing it passes, taking the old value at 24 exits and the new at 12.
A copy that held the mixed sample for two core cycles, outside the bound, makes the mended crossing take 0 too, so the mend holds only while the bound holds, which the constraints and timing reports carry.
The test forces the first stage rather than delaying a flop, tries two splits of the bits and one pair of values a change, checks ``CMP_CREDITS`` at the host interface's output rather than in the transmit packer, and names internal signals, so a rename breaks it.

``spa_host_if_tb`` packs the value of a configuration write four bits below where the RTL reads it, and its reference reads the same bits, so it passes while its writes do not carry the values that it means; the top-level ``config`` run checks the registers at their true places.

Full-rate derivative
--------------------

The derivative ``kyoton_spa_128`` runs the same bench at 128 entries.
Its sources are a copy of the project's sources with a default of 128 in the top and in the bench top, so the bench's expectations that depend on the tracker size (``fill_tracker``, the workload's drain time, the hazard counts) follow the default, and its workload is unchanged.
Against the project's sources, the derivative's differ in those two defaults alone:

.. code-block:: text

   diff -r rtl build/kyoton_spa_128/src/rtl; diff -r tb build/kyoton_spa_128/src/tb
   rtl/kyoton_spa.sv:         parameter int TRACKER_ENTRIES = 32  ->  128
   tb/kyoton_spa_tb.sv:       parameter int TRACKER_ENTRIES = 32  ->  128

The three bench changes of ``LINK_ERRORS`` above (the exact count at ``+seed=3``, a ``RETRY`` in the cycle of an expiry, losses of sync in the check's cycle) and the large grants of ``min_credit`` are in the project's bench, so both levels run them.
The derivative's sign-off configuration runs the twelve runs of the design file, gate simulation, coverage and mutants on its own RTL and netlists, and CI runs its function, coverage and mutant checks (``make derivative-function``, ``derivative-coverage``, ``derivative-mutants``).

On the derivative's first whole sign-off run the bench passed 26 of 26 items with 123.7 read lines per microsecond and 0.93 issues a cycle after a long stall (design review case R12), gate simulation 24 of 24, coverage 100 % of lines, and the mutant check 96.7 % of all mutants and 85 % in control, with the four survivors of the 1.x line (record: sign-off of the derivative, first run).
With the merged bench, the 1.1 configuration passed lock, design, bench (26 of 26) and gate simulation (24 of 24) on the ECO's layout (``signoff run signoff/kyoton_spa_eco.toml --only lock,design,bench,gatesim``, 52 min), and its coverage and mutant checks in the CI trial of commit ce4f4b5.
