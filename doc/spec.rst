Kyoton-SPA specification
========================

Kyoton-SPA terminates CXL.mem requests from an emulated host that runs far below line rate and reissues them at full rate to a memory expander over an x8, 32 GT/s link.
The chip carries two copies, one per expander port, each on the die edge between the PHY to the south and the transactor fabric to the north.
It is one flat level, ``kyoton_spa``, in ASAP7 at 1.35 GHz at the SS corner (0.63 V, 100 C), with about 82,000 placed cells and 29 SRAMs.

What is seen at the ports is defined in the interface note (Kyoton-SPA interface).
This document is the plan behind it: units, clocks, resets, sizes and margins, and the floorplan.

Data flow
---------

A host request arrives on the 256-bit host stream in the ``emu_clk`` domain and crosses into ``core_clk`` through the host request FIFO.
The request engine decodes it, stores write data by host tag, and queues it.
The ordering tracker issues the head of the queue when no older request to the same line conflicts, an entry is free, a link credit is held and the transmitter has room.
The transmitter packs the request into flits, keeps them in the replay buffer, adds the CRC, and stripes the flits over eight lanes in the ``tx_clk`` domain.

The expander answers on eight receive lanes.
Each lane receiver aligns blocks, descrambles, removes ordered sets, and writes payload words into its elastic buffer.
The deskew and flit unit aligns the lanes on their ``SKP`` markers, builds one 256-bit word per core cycle, frames flits, checks CRC and sequence, and hands good flits to the response buffers.
These retire the tracker entry, store read data by host tag, queue the answer, and return it to the host at the host's pace.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - instance
     - clocks
     - function
   * - lane receiver, 8 copies
     - ``gen_lane[i].u_lane_rx``
     - ``rx_clk<i>``, ``core_clk``
     - input register, block alignment, lock, descrambling, ordered-set removal with a marker, elastic buffer
   * - lane transmit stage, 8 copies
     - ``gen_lane[i].u_lane_tx``
     - ``tx_clk``
     - scrambling, sync headers, 128b/130b gearbox, output register
   * - deskew and flit unit
     - ``u_deskew``
     - ``core_clk``
     - deskew FIFOs, alignment and loss of sync, 256-bit word, flit framing, CRC check, sequence check, retry requests
   * - transmitter
     - ``u_tx``
     - ``core_clk``, ``tx_clk``
     - slot queue, flit packing, credit return, sequence numbers, replay buffer, CRC, gearbox, transmit FIFO, lane schedule
   * - request engine
     - ``u_engine``
     - ``core_clk``
     - host message decode, write data by tag, request queue, link credits, ordering tracker (``u_engine.u_tracker``), issue
   * - response buffers
     - ``u_response``
     - ``core_clk``
     - slot decode, tracker retire, completion buffer, response data by tag, response queue, return to the host
   * - host interface
     - ``u_host``
     - ``emu_clk``, ``core_clk``
     - host framing, configuration registers, host request and response FIFOs, ``TAGS_VOID``, drain after a host reset, link error counters

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``core_clk``
     - 740.7 ps
     - every unit, all 29 SRAMs, the read side of each elastic buffer
   * - ``rx_clk0`` to ``rx_clk7``
     - 999.7 ps in the constraints (1.0 GHz with 300 ppm)
     - lane slot i only
   * - ``tx_clk``
     - 1000 ps
     - read side of the transmit FIFO, the lane schedule, all eight lane transmit stages
   * - ``emu_clk``
     - 4000 ps
     - host side of the host interface
   * - ``scan_clk``
     - 5000 ps
     - every register, in ``shift`` only

In ``func``, ``test_mode`` and ``scan_en`` are 0.
In ``shift`` both are 1, and the clock mux at the root of each domain (``spa_clock_mux``) selects ``scan_clk``.
Functional clocks are asynchronous to one another.

A scan test also captures: ``test_mode`` stays 1, ``scan_en`` falls, and ``scan_clk`` clocks every domain at once through the functional paths.
Neither mode above times that case, so the paths between domains, which are bounded only by maximum delays in ``func``, would have no hold check there.
A third mode, ``capture`` (``test_mode`` 1, ``scan_en`` 0, every domain on ``scan_clk``, data ports timed against it), is therefore timed at every corner with the clock trees.
The flow repairs hold in ``shift`` and then in ``capture``, after the scan clock branches are matched, and the Gray bus check holds the buffers that this puts on the crossings to its limits.
Uncertainty is 3% of each period for setup and 8 ps for hold, and every path carries 5% derates, or 10% on the SRAMs, whose views are typical only.

Resets
------

Each domain has its own active-low pin, which enters the domain through a three-stage reset synchronizer next to the pin (``spa_reset_sync``).
Inside a domain resets are synchronous, clear valid bits, pointers and state, and never payload.
Clocks keep running during a reset.

Every FIFO between two domains (``spa_async_fifo``) sequences a reset of either side.
The side in reset raises a stop request.
The peer, seeing it through a synchronizer, closes its port (``wr_ready`` or ``rd_valid`` low), stops reading the other side's Gray pointer, and answers.
Only then does each side clear its pointer, so a Gray pointer never jumps while the other side reads it.
The FIFO reopens once both sides are out of reset and the request and the answer have fallen.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - FIFOs touched
     - effect
   * - ``core_rst_n``
     - all eight elastic buffers, transmit FIFO, host request and response FIFOs
     - The tracker, queues, credits and link state clear, and the link initialises again.
       The host side closes both FIFOs at the handshake, drops the response beats in flight, and sends ``TAGS_VOID`` when the response FIFO reopens.
       It keeps ``host_req_ready`` low until the host has taken ``TAGS_VOID``.
       For ``QUIET_CYCLES`` core cycles after the block leaves ``INIT`` nothing issues, and completions of the old session are dropped with their credits returned.
       The ``tx_data`` lanes send zero from the transmit FIFO's reset handshake until it refills, then restart the schedule with ``EIEOS`` and ``SKP``, so the partner loses block lock.
   * - ``emu_rst_n``
     - host request and response FIFOs
     - The core side pulses ``req_flush``, and the engine drops a partial write.
       ``drop_responses`` rises in the core, every request already taken is carried out, and its answer is dropped.
       ``drop_responses`` falls once the engine and the response buffers are idle, and ``host_req_ready`` stays low until then.
   * - ``tx_rst_n``
     - transmit FIFO
     - The core side loses the flits in the FIFO and restarts its gearbox on a flit boundary.
       The lanes send zero, then restart the schedule with ``EIEOS`` and ``SKP``.
       Sequence numbers go on, so the partner sees a gap and asks for replay.
   * - ``rx_rst_n<i>``
     - elastic buffer i
     - Lane i loses lock and its buffer empties.
       The deskew unit leaves sync, flushes every deskew FIFO and drops flits.
       Once all eight lanes are locked again, it discards words up to the next marker on each lane, restarts framing on the word that carries the markers, and sends one ``RETRY``.

A lane that loses lock on its own (four invalid headers since the last ``EIEOS`` in place) has the same effect as its reset.
Loss of sync also follows when markers reach the heads of some deskew FIFOs and not others, when a deskew FIFO overflows, or when a marker arrives while framing is not at the start of a flit.

Request engine
--------------

The host interface drops malformed beats and handles configuration itself, so the engine sees only ``MEM_RD`` headers and ``MEM_WR`` headers with their two data beats.
A write's data goes to the write data SRAMs at its host tag, the first beat into SRAMs 0 to 3 and the second into SRAMs 4 to 7.
A write enters the request queue only after its second beat is written (design review R2).

The request queue has 256 entries, one per host tag, in three 256x32 SRAMs. An entry holds 55 bits (type, 46-bit line address, host tag), split 19, 19 and 17 over the low bits of the three SRAMs, and the other bits are written as zero.
The SRAM is single-port, so a dequeue wins over an enqueue, and an enqueue that loses waits in the host request FIFO.
An empty queue is bypassed by a register, so a request reaches the head without an SRAM round trip (R12).

Ordering tracker
~~~~~~~~~~~~~~~~

The tracker has ``TRACKER_ENTRIES`` entries, each holding a valid bit, the type, the line address and the host tag.
The entry index is the link tag.

In one core cycle the head's line address is compared with every valid entry, and the head issues when all of these hold:

* no entry conflicts: a read conflicts with a valid write to its line, and a write with any valid entry on its line;
* an entry is offered;
* a credit of the head's class is held (``REQ`` for a read, ``RWD`` for a write);
* the transmitter has room for a whole message, and no earlier write is still sending its data slots;
* the link is active and the quiet time is over.

The entry offered to the head is chosen a cycle ahead and is kept until a request issues into it.
Its successor is the lowest free entry with the offered one masked out, computed from the registered free vector in the cycle of the issue.
With no free entry there is no offer and no issue, and while no offer is held the lowest free entry is taken as the offer in every cycle, so the first retire after the tracker fills makes an offer one cycle later.
Link tags run from 0 to ``TRACKER_ENTRIES`` - 1. A completion with a higher link tag names no entry in use, and the interface's rule for such a completion applies (it is dropped and flagged).
The head's fields are written into the offered entry every cycle, so the decision sets only one valid bit and never gates the payload flops.
A completion clears the valid bit of its entry directly, in the same cycle as an issue into another entry if need be.

Keeping the offer until it issues mends a fault found in the second review of the plan.
The plan's rule, the second lowest free entry after an issue, overwrote a request just issued when a lower entry retired in that cycle.

The compare and the decision stay in one cycle, so back-to-back requests issue without bubbles, and an entry written at the end of one cycle is seen by the compare in the next.
The head's address register is duplicated, each copy driving half the comparators, and the tracker is placed as one compact region.
The path budget at SS with derates is 695 ps: register, 46-bit compare (four levels), OR over up to 160 entries (four levels), AND with the registered credit, room and offer, and the valid-bit enable.

Link credits and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``REQ`` and ``RWD`` counters clear while the link initialises, and add the partner's ``CREDIT`` messages.
They are 16 bits wide and stop at 65,535, and the two ``CREDIT`` messages that one half of a flit can carry are added in 9 bits, so no grant of up to 65,535 credits is lost, however the partner splits it.
A read and a write each use one credit of their class at issue.

The host stream carries at most 8 GB/s, 125 lines per microsecond of read data, since a line takes two beats at 250 MHz.
The link carries 256 Gb/s, less 2/130 of sync headers and 2 ordered-set blocks in 19, which leaves 225.5 Gb/s or 414.6 flits per microsecond.
A read answer takes five slots (1.25 flits), so the link can return 331 lines per microsecond and the host stream sets the limit.
By Little's law the tracker sustains ``TRACKER_ENTRIES`` divided by the round trip, which is the expander's latency plus about 40 ns in the block and on the lanes.
At 1.0 us of expander latency 128 entries give about 123 lines per microsecond, so the stream stays near its limit of 125, and 32 entries give about 31.
The block is built with 32 entries (see Size), and the goal is at least 27.5 read lines per microsecond, a quarter of the 110 that the 128-entry plan was held to.
At 128 and 160 entries the goal is at least 110 read lines per microsecond.
The bench's workload run measures it with reads only, the expander answering each read after 0.9 to 1.1 us, and the host issuing and accepting at full rate.
At the longest latency 32 entries give 32 / 1.14 us = 28.1, so the goal leaves the block about 60 ns of its own round trip; writes or hazards in the mix lower the rate, and the goal does not cover them.

Response buffers
----------------

A taken flit's slots are decoded in order.
The decode state runs on across flits, so the four data slots of a ``MEM_DATA`` may span two flits.
A completion looks up its tracker entry, takes the host tag and type, and retires the entry at its header.
Data slot j of a ``MEM_DATA`` is written at the host tag into response data SRAMs 2j and 2j+1.
A link write always wins there, and a host-side read of that SRAM waits a cycle.
The answer of a read enters the completion buffer only once its fourth data slot is written, which is after every flit carrying its data has passed CRC (R2).

The receive path cannot stall, and a flit can carry four completions every 3.3 core cycles while the response queue takes one a cycle (R3).
Completions therefore land in a 16-entry register buffer, drained one a cycle into the response queue SRAM.
The block grants the partner at most 16 ``CMP`` credits and returns one only as a header moves into the queue, so the buffer can never overflow.

The response queue has 256 entries in one 256x32 SRAM, and a dequeue wins over an enqueue.
The return to the host reads the data SRAMs at the host tag, 0 to 3 for the first beat and 4 to 7 for the second, into the host response FIFO.

Link layer sizes
----------------

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - replay buffer
     - 128 flits, 127 unacknowledged
     - at 2.41 ns a flit, covers an acknowledge round trip of 300 ns
   * - replay buffer SRAMs
     - nine 128x64, 576 bits, 535 used
     - sequence number and four slots; acknowledge and CRC are added at send
   * - retry hold-off
     - 256 core cycles (190 ns)
     - longer than a replay round trip, so one lost flit gives one ``RETRY``
   * - replay timer
     - 1024 core cycles (760 ns)
     - recovers a lost ``RETRY`` or a lost last flit
   * - quiet time
     - ``QUIET_CYCLES``, 3072 core cycles (2.28 us) at reset
     - covers the expander's longest completion time (1.1 us in the bench), one replay timer period and a round trip, as the message model showed
   * - completion buffer
     - 16 headers
     - equal to the ``CMP`` credits granted

Link error counters
-------------------

``LINK_ERRORS`` (Kyoton-SPA interface, section "Configuration registers") counts two link events in the core.
Each comes from a flop at its source, reset by the core reset:

- ``crc_failed`` in the receive link layer (``u_deskew.u_link``) is high for one cycle after a checked flit fails its CRC, in every link state.
  Its term is ``check_valid & ~flush & ~check_good``, where ``flush`` is the cycle of a loss of sync, which also empties the framer and the CRC stages.
- ``replay_started`` in the transmit link layer (``u_tx.u_link``) is high for one cycle after a cycle in which a replay starts, on an accepted ``RETRY`` or on the expiry of the replay timer.
  Both in one cycle give one pulse, and the same two terms restart the timer.

Both events run as plain wires to ``u_host.u_link_errors`` in the core half of the host interface, which registers them again (``crc_failed_q``, ``replay_started_q``).
The wires from the link layers to the west end of the middle band therefore run from flop to flop in a whole core cycle.
Each event adds one to its 16-bit counter (``crc_count``, ``replay_count``), which stops at 0xFFFF.
The counters are cleared by the core reset only, and an emu reset leaves them as they are.

Reading the counters
~~~~~~~~~~~~~~~~~~~~

The configuration registers sit in the ``emu_clk`` domain, so a read of ``LINK_ERRORS`` fetches a snapshot of both counters through a four-phase handshake:

1. The registers take the ``CFG_RD``, load the answer header with status 0 and set ``link_errors_pending``.
   ``cfg_ready`` stays low while it is set, so no later configuration request is taken before this answer.
2. Once the synchronized acknowledge is low, the registers raise ``link_errors_request``.
3. The core takes the request through a two-stage synchronizer (``request_sync``).
   In the cycle in which ``request_sync`` is high and ``request_seen`` is still low, ``snapshot`` is loaded with ``{replay_count, crc_count}``, and ``request_seen`` follows ``request_sync`` one cycle later.
4. ``request_seen`` is the acknowledge and reaches the registers through a second two-stage synchronizer.
   While they hold the request and the synchronized acknowledge is high, the registers load the answer data from ``snapshot``, raise ``answer_valid``, and clear the request and ``link_errors_pending``.
   A stale acknowledge from the last read cannot answer a new one, because the new request is raised only after the acknowledge has fallen.
5. ``request_seen`` falls after the request, and the next read raises its request only once the acknowledge has fallen.

At the nominal clocks the answer is ready four ``emu_clk`` cycles later than the answer to any other read.

The snapshot is loaded only on a rising edge of ``request_sync``, which needs the request to fall and rise again.
The registers load it while they still hold the request, at least two ``emu_clk`` edges after ``request_seen`` rose together with the snapshot, so it has been stable for at least one ``emu_clk`` cycle when it is loaded.
The 32 bits therefore need no bound on their spread, and the 600 ps bound between ``core_clk`` and ``emu_clk`` covers them.

A core reset in mid-read does not stop the handshake, because neither synchronizer nor ``request_seen`` has a reset.
The snapshot then holds the counts from before the reset, or zero if it is taken in the reset or after it.
After a core reset neither counter can move before the receive path has regained sync on a ``SKP`` ordered set, which takes far longer than the crossing, so a snapshot taken after the reset is zero.
The answer waits in the registers and is sent after ``TAGS_VOID``, like any configuration answer at a core reset.

An emu reset in mid-read clears ``link_errors_pending``, the request and the answer, and the core drops ``request_seen`` within three core cycles of the request falling.
The host side cannot take a request again until both host FIFOs have reopened, which takes far longer than the acknowledge takes to fall.
The next read therefore starts a fresh handshake with a new snapshot.

``request_seen`` and ``snapshot`` have no reset, while the event flops and both counters are cleared by the core reset.
A core reset that cleared it while the request was still high would let the core load the snapshot again while the registers, having seen the acknowledge, may be loading the old one, so the answer could mix bits of both.
It follows ``request_sync``, which the emu reset clears through the request, so it is defined three core cycles after the emu reset.

In synthesis ``u_host.u_link_errors`` and its two synchronizers take 212 cells, and the change adds 75 registers in all.

Lanes and FIFOs
---------------

The lane pitch is the die width over eight, and each lane's receiver, elastic buffer and transmit stage sit in its slot, so the Gray pointers of an elastic buffer cross only a few microns.

.. list-table:: FIFO depths
   :header-rows: 1

   * - FIFO
     - depth
     - derivation
   * - elastic buffer, rx to core
     - 8 x 33 bits
     - the core reads 35% faster than a lane writes, so the buffer holds the synchronizer delay (three core cycles, about three words)
   * - deskew FIFO, per lane
     - 16 x 33 bits
     - 5 ns of skew (5 words), one ``SKP`` block of length difference (4 words), two cycles of synchronizer difference (2 words), 11 in all
   * - transmit FIFO, core to tx
     - 8 x 256 bits
     - the core fills faster than the lanes drain, and idles on a full FIFO
   * - host request FIFO
     - 8 x 257 bits
     - holds enqueues that wait behind a dequeue
   * - host response FIFO
     - 8 x 273 bits
     - one beat per ``emu_clk`` cycle, refilled far faster

Lane latency
~~~~~~~~~~~~

Lane pin to deskewed word must take at most 12 core cycles beyond the skew being removed, as the link's replay timer budgets.

.. list-table::
   :header-rows: 1

   * - stage
     - core cycles
   * - three ``rx_clk`` stages: input register, alignment and descrambling, buffer write (3.0 ns)
     - 4.05
   * - two-stage synchronizer and phase uncertainty
     - 3
   * - pointer flight inside the slot (under 100 ps)
     - 0.14
   * - buffer read and transport to the centre
     - 2
   * - deskew FIFO and word register
     - 2
   * - total
     - 11.19

The receive-path unit test measures 6.35 to 8.08 core cycles from lane pin to deskewed word beyond the skew, with no wire delay; the pointer's flight, bounded at 600 ps, adds at most 0.8.

Crossings
---------

Every crossing is one of four kinds: an asynchronous FIFO with Gray pointers, a two-stage synchronizer of a static or slow signal, a reset synchronizer, or a register read only while a synchronized acknowledge shows it stable.

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - elastic buffer i
     - ``rx_clk<i>``, ``core_clk``
     - Gray FIFO
   * - transmit FIFO
     - ``core_clk``, ``tx_clk``
     - Gray FIFO
   * - host request FIFO
     - ``emu_clk``, ``core_clk``
     - Gray FIFO
   * - host response FIFO
     - ``core_clk``, ``emu_clk``
     - Gray FIFO
   * - lane lock to the core, status to the host side
     - ``rx_clk<i>`` or ``core_clk``, ``core_clk`` or ``emu_clk``
     - two-stage synchronizer of a level
   * - ``QUIET_CYCLES``, ``CMP_CREDITS``
     - ``emu_clk``, ``core_clk``
     - two-stage synchronizer of each bit, then a core copy loaded only from two successive samples that agree
   * - ``LINK_ERRORS`` request (``u_host.u_registers.link_errors_request``)
     - ``emu_clk``, ``core_clk``
     - two-stage synchronizer of a level, four-phase handshake
   * - ``LINK_ERRORS`` acknowledge (``u_host.u_link_errors.request_seen``)
     - ``core_clk``, ``emu_clk``
     - two-stage synchronizer of a level, four-phase handshake
   * - ``LINK_ERRORS`` snapshot (``u_host.u_link_errors.snapshot``)
     - ``core_clk``, ``emu_clk``
     - 32-bit register, loaded into the answer only while the synchronized acknowledge is high
   * - reset pins
     - pin, each domain
     - reset synchronizer

Every Gray pointer bus must arrive with a bit-to-bit spread of 100 ps or less, and within 600 ps of launch at its first synchronizer flop.
The constraints bound each crossing with ``set_max_delay -ignore_clock_latency`` of at most 600 ps and a hold false path.

The 21 bits of ``QUIET_CYCLES`` and ``CMP_CREDITS`` change together at one ``emu_clk`` edge, but each bit's synchronizer can pass the change one core cycle before or after the others, so a sample of the synchronized bus can mix the old and the new value.
The 600 ps bound is shorter than the 740.7 ps core period, so the bits reach their first stages within one core cycle of each other and a mixed sample lasts one cycle.
The core therefore keeps its own copy of the bus and loads it only when the synchronized bus equals its value of the cycle before.
A mixed sample differs from the old and from the new value, so it never equals a neighbour and is never loaded, and the copy holds the new value from four core cycles after the bits arrive.
Link initialisation, the response decode and the transmit packer read only that copy.

Memories
--------

All 29 SRAMs are single-port and clocked by ``core_clk``, each behind a wrapper.
Their views are typical only, so timing on them carries a 10% derate and is an estimate.

.. list-table::
   :header-rows: 1

   * - function
     - count
     - macro
     - organisation
     - unit
   * - write data by tag
     - 8
     - ``fakeram_256x64``
     - 256 tags x 512 bits
     - request engine
   * - response data by tag
     - 8
     - ``fakeram_256x64``
     - 256 tags x 512 bits
     - response buffers
   * - request headers
     - 3
     - ``fakeram7_256x32``
     - 256 entries x 96 bits
     - request engine
   * - response headers
     - 1
     - ``fakeram7_256x32``
     - 256 entries x 32 bits
     - response buffers
   * - replay buffer
     - 9
     - ``fakeram7_128x64``
     - 128 flits x 576 bits
     - transmitter

.. list-table:: Where a read and a write meet on one SRAM
   :header-rows: 1

   * - SRAM
     - winner
     - the other
   * - write data
     - read of a write's data for the link
     - host data write waits a cycle, holding ``req_ready`` low
   * - response data
     - write of a data slot from the link
     - read for the host waits a cycle
   * - request queue
     - dequeue
     - enqueue waits in the host request FIFO
   * - response queue
     - dequeue
     - enqueue waits in the completion buffer
   * - replay buffer
     - replay read
     - a new flit waits, and the packer idles

Size
----

The tracker sets the size: about 56 payload flops, a 46-bit comparator and a share of the conflict OR per entry.
With clock gates on register banks of up to 32 bits, synthesis gives:

.. list-table:: Synthesis by tracker size
   :header-rows: 1

   * - ``TRACKER_ENTRIES``
     - cells
     - registers
     - area with SRAMs (um2)
   * - 32
     - 69,272
     - 27,413
     - 28,157
   * - 64
     - 74,013
     - 29,236
     - 29,048
   * - 128
     - 84,393
     - 32,884
     - 30,978
   * - 160
     - 89,276
     - 34,708
     - 31,913

An entry costs about 158 synthesized cells and 29 um2, so 32 entries take off about 15,000 cells, a sixth of the 128-entry block rather than the third that the requirements estimate.
The rest of the block, about 64,000 synthesized cells, lies in the register FIFOs of the lanes, the deskew unit, the transmitter and the host interface.

The requirements plan about 82,000 placed cells.
At 128 entries the routed block had 112,012 placed cells (taps and fill left out), 37 % over, so ``TRACKER_ENTRIES`` is 32, the accepted value nearest the plan.
By the ratio of placed to synthesized cells, 64 entries would place about 6,000 more cells than 32, and 160 about 25,000 more; 128 entries placed 112,012.
128 and 160 stay buildable (``make TRACKER_ENTRIES=128``), in build folders of their own.
The placed count at 32 entries, where its excess over 82,000 lies by unit and by cell class, and the cells that the flow adds between synthesis and routing are in the record of the 32-entry closure.

RTL freeze
----------

The RTL is frozen at commit 268a58d, which sets ``TRACKER_ENTRIES`` to 32 and is otherwise the RTL of the first freeze (commit e89aec5).
The change after the first freeze has its reason in the 128-entry layout, whose placed count was 37 % above the planned size.
From here an RTL change needs a reason from a report, a review or a failing test, given in its commit message.
Release 1.1 added ``LINK_ERRORS`` as a patch over the frozen RTL, built as an ECO on the 1.0 database.
Release 1.2 takes that patch into the RTL itself with the mends of design review cases G1 and G2, and lays the block out again on the frozen outline; the synthesis area of cells and SRAMs rises by 72 um2 (28,229 um2 against 28,157 um2 for the frozen RTL in the same synthesis), 0.15 % of the core.

.. list-table:: Frozen outline
   :header-rows: 1

   * - quantity
     - value
   * - die
     - 544.32 x 90.72 um (49,381 um2), 6.00:1, within the specification's 51,500 um2
   * - core
     - 542.16 x 88.56 um (48,014 um2), 1.08 um inside the die on every side
   * - lane pitch
     - 68.04 um

The core is the synthesized cell area with clock gates (12,679 um2) and the SRAM area (15,891 um2) over the starting utilisation of 60 %, that is 47,617 um2, taken up to whole rows and sites at 6:1, so the core starts at 59.5 %.
The outline section of the floorplan gives each step.
The lane pitch is the die width over eight, and the PHY's lane pitch must match it (see the integration notes).

Physical design
---------------

.. include:: floorplan.rst

Full-rate derivative
--------------------

.. include:: derivative.rst

Protocol models
---------------

.. include:: models.rst
