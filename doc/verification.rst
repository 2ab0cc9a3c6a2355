Verification
============

The top-level testbench drives ``kyoton_spa`` at its ports only, with the design at its default size.
It was written from the Kyoton-SPA interface and the specification, not from the RTL.
Three models surround the design: a host on the host stream, a link partner that plays the memory expander on the eight lane pairs, and a reference model that gives the expected answer of every host request.
Every run prints ``BENCH PASS`` as its last line only when every check has passed, and ``BENCH FAIL`` with a reason otherwise.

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
     - held at 0
     - ``test_mode``, ``scan_en`` and ``scan_in`` also held at 0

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

The partner's transaction layer takes ``MEM_RD`` and ``MEM_WR`` messages and fails the run on any of these:

* a request without a credit of its class;
* a link tag issued again while in use;
* a read issued while an older write to its line is outstanding, or a write issued while an older read or write to its line is outstanding;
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
     - Reads at the full host rate, host always ready, expander latency 0.9 to 1.1 us. Prints ``FIGURE read_lines_per_us`` over 10 us after the ramp. The figure is not a pass criterion here, every other check is.
     - throughput goal
   * - ``skew_ppm``
     - 5 ns of lane skew, unequal ``SKP`` ordered sets, lanes at 999.7 ps then 1000.3 ps. Mixed traffic with some shared lines. No ``RETRY`` and no bad flit anywhere, and no read passing a matching write.
     - R11
   * - ``hazards``
     - Six shared lines, 40% writes, newer requests to a line completed before older ones. Then a write held 400 ns and a read of its line, with 140 reads sent behind them at the full host rate, so the queue drains while the host still fills it. The burst runs five times, because an ordered set on the lanes delays arrivals wherever it falls. Prints ``FIGURE issue_per_cycle_after_stall``, the best of the five rates over the first 120 reads at the partner, and fails below 0.88. The RTL measured 0.92 to 0.96 over several seeds, and a behavioural model of the block that loses an issue cycle to each enqueue 0.81 to 0.84. Then the offer sweep: in each round a held write stalls a read of its line with 24 reads queued behind, and that write and 3 to 15 more held writes complete one or two a flit while the queue drains, so lower entries retire in the cycles of issues. Reads held at the expander raise the start of each round by five entries. Every request must get its own answer, and 128 reads held at the expander must all issue at the end.
     - R12, S1
   * - ``min_credit``
     - The partner grants one ``REQ`` and one ``RWD`` credit and returns them 5 to 30 ns after each request.
     - R1
   * - ``write_burst``
     - 64 writes at the full host rate into an idle engine, read back, then reads with a CRC error on 40% of the flits that carry a read's last data slot.
     - R2
   * - ``cmp_burst``
     - Completions held back and sent 16 at a time, using every ``CMP`` credit at once, with a slow host.
     - R3
   * - ``replay``
     - CRC errors and lost flits towards the block, and flits from the block taken as corrupt, so both sides replay.
     - none, link replay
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
     - Three tx resets in mid-traffic.
     - R4, R5, R7
   * - ``reset_rx``
     - Every lane reset alone, each starting at its own word of the schedule, for 5 to 80 ns. Then every lane made to lose lock just ahead of a ``SKP`` ordered set, with ``STATUS`` read while it must be unlocked, and noise on one lane. At least 16 ``STATUS`` reads must fall where a lane had to be unlocked.
     - R4, R7

A run is built with Verilator (``--binary --timing``) from the bench packages in dependency order (``spa_tb_pkg``, ``spa_ref_model``, ``spa_tb_lane``, ``spa_tb_partner``, ``spa_tb_host``, then the top ``kyoton_spa_tb``) and the RTL file list.
Every run has a watchdog on simulated time: 25 us for ``workload``, 50 us for ``hazards`` and 20 us for the others.

Choices where the interface is silent
-------------------------------------

* The interface lets a host port move a beat on the first three ``emu_clk`` edges after ``emu_rst_n`` falls, and the bench allows exactly that. It gives no latency on ``tx_data``, where the bench allows five ``tx_clk`` edges.
* Nor does it give the delay from a lane's pins to its lock bit in the core, so a ``STATUS`` read is judged from 30 ns after the lane lost lock, which covers the three ``emu_clk`` cycles of the ``STATUS`` synchronizers and the lane's own pipeline.
* The lane clocks are one frequency with eight phases, because one transmitter drives the eight lanes; ``skew_ppm`` moves that frequency from one side of ``core_clk`` to the other.
* What becomes of the data beats of a write whose header moved just before a core reset is not stated, so core resets are placed where the host shows no write.
* Requests still in the host request FIFO at an emu reset may be lost, so their writes are treated like voided ones.

Mutants and coverage
--------------------

The sign-off mutant check (``make check-mutants``) drew 30 mutants over all modules and 20 in control logic.
On the bench of this section the benches caught 29 of 30 and 16 of 20, against bars of 85% and 70%.
Coverage over all twelve runs is 99.7% of lines and 99.4% of branches.

Five mutants survive.
Each was traced in the RTL, and none changes what the ports show, so no test at the ports can catch it:

.. list-table::
   :header-rows: 1

   * - mutant
     - why the ports cannot show it
   * - ``spa_async_fifo.sv:131``, ``~wr_open_next`` inverted in the host request FIFO's ``wr_peer_seen``
     - the response FIFO's own flag, which follows the same handshake, is ORed with it and always covers it
   * - ``spa_response_buffer.sv:44``, ``push_a_valid`` stuck at 1
     - the buffer holds 16 entries only when the lookup stages are empty, so the entry that it overwrites is popped in that cycle
   * - ``spa_lane_rx.sv:100``, reset value of ``word_valid`` inverted
     - the stale word is flushed, because the deskew unit's ``locked`` register is still 0 in the first cycle after reset
   * - ``spa_async_fifo.sv:95``, ``wr_stop_req`` stuck at 1 in ``wr_clear``
     - the extra clear hits a pointer that is already zero while the port is closed
   * - ``spa_clock_mux.sv:9``, ``test_mode`` stuck at 0
     - ``test_mode`` is 0 in every functional run; the scan shift check exercises the mux
