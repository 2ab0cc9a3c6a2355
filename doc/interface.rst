Kyoton-SPA interface
====================

Kyoton-SPA sits between the emulated host, which sends CXL.mem requests on a 256-bit stream at 250 MHz, and a memory expander on an x8 link at 32 GT/s.
This note defines everything that can be seen at the block's ports: the host stream and its messages, the configuration registers, the lane encoding, the link flits and their messages, credits, and what each reset does at the ports.
The testbench is written from this note and the specification.

Ports
-----

All ports are single-bit or packed vectors.
A lane number ``<i>`` runs from 0 (west) to 7 (east).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 1.35 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``emu_clk``
     - in
     - 1
     - 
     - host stream clock, 250 MHz
   * - ``emu_rst_n``
     - in
     - 1
     - async
     - host domain reset, active low
   * - ``rx_clk<i>``
     - in
     - 1
     - 
     - clock recovered by PHY lane i, 1.0 GHz
   * - ``rx_rst_n<i>``
     - in
     - 1
     - async
     - lane i receive reset, active low
   * - ``rx_data<i>``
     - in
     - 32
     - ``rx_clk<i>``
     - lane i receive bits, bit 0 first in time
   * - ``tx_clk``
     - in
     - 1
     - 
     - transmit clock, 1.0 GHz
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - transmit domain reset, active low
   * - ``tx_data<i>``
     - out
     - 32
     - ``tx_clk``
     - lane i transmit bits, bit 0 first in time
   * - ``host_req_valid``
     - in
     - 1
     - ``emu_clk``
     - request beat valid
   * - ``host_req_ready``
     - out
     - 1
     - ``emu_clk``
     - block takes the beat
   * - ``host_req_sop``
     - in
     - 1
     - ``emu_clk``
     - first beat of a message
   * - ``host_req_data``
     - in
     - 256
     - ``emu_clk``
     - request beat
   * - ``host_rsp_valid``
     - out
     - 1
     - ``emu_clk``
     - response beat valid
   * - ``host_rsp_ready``
     - in
     - 1
     - ``emu_clk``
     - host takes the beat
   * - ``host_rsp_sop``
     - out
     - 1
     - ``emu_clk``
     - first beat of a message
   * - ``host_rsp_hdr``
     - out
     - 16
     - ``emu_clk``
     - response header, valid on the first beat
   * - ``host_rsp_data``
     - out
     - 256
     - ``emu_clk``
     - response beat
   * - ``scan_clk``
     - in
     - 1
     - 
     - test clock, 200 MHz, shift mode only
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - chain outputs, driven low until the chains are stitched

Host stream
-----------

Both directions use a valid and ready handshake on the rising edge of ``emu_clk``.
A beat moves when valid and ready are both high.
The sender keeps valid and the beat unchanged until the beat moves, and valid never waits for ready.
A message is one to three beats, and its first beat has ``sop`` high.
Bytes are little-endian: byte k of a beat is ``data[8k+7:8k]``, and byte k of a 64-byte line is byte k of the first data beat for k below 32 and byte k-32 of the second.

Requests
~~~~~~~~

The header of a request is ``host_req_data[63:0]`` of its first beat.
Bits 255 to 64 of that beat are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - opcode
   * - 11:4
     - host tag
   * - 57:12
     - line address, address bits 51 to 6 (``MEM_RD``, ``MEM_WR``)
   * - 27:12
     - register index (``CFG_RD``, ``CFG_WR``)
   * - 63:32
     - register value (``CFG_WR``)

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - beats
     - answer
   * - 1
     - ``MEM_RD``
     - 1
     - ``RD_DATA``
   * - 2
     - ``MEM_WR``
     - 3: header, bytes 0 to 31, bytes 32 to 63
     - ``WR_DONE``
   * - 3
     - ``CFG_RD``
     - 1
     - ``CFG_DATA``
   * - 4
     - ``CFG_WR``
     - 1
     - ``CFG_DATA``

The host owns 256 tags.
It must not reuse the tag of a memory request until that request's answer has been taken, or until a ``TAGS_VOID`` message has voided it.
Configuration tags are only echoed, so they may equal the tag of an outstanding memory request.

Malformed input is dropped and never answered.
A beat without ``sop`` where a header is expected is dropped.
A beat with ``sop`` where write data is expected ends the partial write, which is dropped, and is taken as a new header.
A header with an opcode other than 1 to 4 is dropped.
Each case sets the sticky ``host_error`` bit of ``STATUS``.

Responses
~~~~~~~~~

The header of a response is ``host_rsp_hdr`` on its first beat.
On later beats ``host_rsp_hdr`` is zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - opcode
   * - 11:4
     - host tag
   * - 15:12
     - status: 0 done, 1 refused (configuration only)

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - beats
     - data
   * - 1
     - ``RD_DATA``
     - 2
     - bytes 0 to 31 of the line on the first beat, bytes 32 to 63 on the second
   * - 2
     - ``WR_DONE``
     - 1
     - zero
   * - 3
     - ``CFG_DATA``
     - 1
     - register value in ``data[31:0]``, the rest zero
   * - 4
     - ``TAGS_VOID``
     - 1
     - zero, tag field zero

A ``CFG_DATA`` answers every configuration request, with the register's value after a write.
Configuration requests are answered in the order received.
Memory answers return in any order, and their order against configuration answers is free.

Ordering of memory requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request is older than another when its header beat moved earlier on ``host_req``.
Requests to one line are carried out as if in that order.

.. list-table::
   :header-rows: 1

   * - older
     - newer, same line
     - outcome
   * - ``MEM_WR``
     - ``MEM_RD``
     - the read returns the data of the newest older write
   * - ``MEM_RD``
     - ``MEM_WR``
     - the read returns the data from before the write
   * - ``MEM_WR``
     - ``MEM_WR``
     - the line holds the newer write's data
   * - ``MEM_RD``
     - ``MEM_RD``
     - no constraint
   * - any
     - any, other line
     - order is free

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

The registers sit on the host side, in the ``emu_clk`` domain, and keep their values through a core reset.
``emu_rst_n`` sets them to their reset values.
``LINK_ERRORS`` is the exception: its counters sit in the core and are cleared by ``core_rst_n``, and ``emu_rst_n`` leaves them as they are.
A read or write of an index not listed, or a write to a read-only register, is answered with status 1 and value zero, and changes nothing.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ``ID``
     - RO
     - 0x4B59_5341
     - block identity
   * - 0x0001
     - ``SCRATCH``
     - RW
     - 0
     - free for the host
   * - 0x0002
     - ``STATUS``
     - RO
     - 
     - bits 7:0 lane block lock, 8 receive path in sync, 9 link active, 10 quiet time running, 11 ``host_error`` (sticky), 12 link protocol error (sticky in the core); bits 31:13 read as zero
   * - 0x0003
     - ``QUIET_CYCLES``
     - RW
     - 3072
     - bits 15:0, core cycles of quiet time after link initialisation; bits above are not stored and read as zero
   * - 0x0004
     - ``CMP_CREDITS``
     - RW
     - 16
     - bits 4:0, completion credits granted to the partner at link initialisation; 0 and values above 16 read back as written and act as 16; bits above are not stored and read as zero
   * - 0x0005
     - ``LINK_ERRORS``
     - RO
     - 0 on ``core_rst_n``
     - bits 15:0 received flits that failed their CRC, bits 31:16 replays started by the transmitter; each half stops at 0xFFFF

Bits 12 and 10 to 0 of ``STATUS`` follow core signals through two-stage synchronizers, so they lag by up to three ``emu_clk`` cycles.
``host_error`` is cleared by ``emu_rst_n`` only, and the link protocol error by ``core_rst_n`` only.
``QUIET_CYCLES`` and ``CMP_CREDITS`` are sampled by the core at link initialisation, so a write takes effect at the next one.
The core takes the two registers together, as values that were written, and never a mix of the bits of two writes.
A write that lands in a register at least one ``emu_clk`` cycle before the core leaves ``INIT`` takes effect at that initialisation, one that lands after the core has left ``INIT`` takes effect at the next, and one that lands in between takes effect at either, whole.
An ``emu_rst_n`` that meets link initialisation moves the two registers to their reset values in the same way.

``LINK_ERRORS`` counts two link events in the core.
Bits 15:0 add one for each received flit whose CRC check fails, including flits received during link initialisation.
No flit is checked or counted while the receive path is out of sync.
A flit still being framed or checked when the path loses sync is dropped and is not counted either, even when its CRC result comes in the core cycle in which sync is lost and shows a failure.
Whether a bad flit that ends on the lane word just before that one is counted depends on the lane skew, and either count is correct.
Bits 31:16 add one for each core cycle in which the transmitter starts a replay, either on a ``RETRY`` with a good CRC that names an unacknowledged flit or the next flit to be sent, or on the expiry of its 1024-cycle timer, whether or not a flit is then sent again.
A ``RETRY`` and an expiry in the same cycle start one replay and count one.
A ``RETRY`` received during link initialisation starts no replay and is not counted.
The timer counts core cycles while flits are unacknowledged, and starts again from zero when a replay starts (not when it ends), when an acknowledge frees a flit, when no flit is unacknowledged, and during link initialisation.
Each half stops at 0xFFFF and stays there until a core reset.

A read of ``LINK_ERRORS`` answers with both halves as they stood together at one rising edge of ``core_clk`` after the request was taken and before its answer was sent, so the two halves never come from different edges.
The answer therefore takes a round trip through the core and comes some ``emu_clk`` cycles later than other answers, and configuration answers keep the order in which their requests were taken.
A read waits on ``host_req_ready`` like every request, so none can be taken from the fall of ``host_req_ready`` at a core reset until ``TAGS_VOID`` has been taken after it, and a read taken after that answers the count since the reset ended.
A read taken before the host side closed for a core reset answers the count from before the reset, as it stood at an edge after the read was taken, or the count since the reset ended, which is zero unless link errors have already come after it.
A write to ``LINK_ERRORS`` is answered with status 1 and value zero, as for every read-only register.

Lanes
-----

Each lane carries 32 bits per cycle of its clock, ``rx_data<i>[0]`` first in time.
The bit stream is cut into 130-bit blocks.
The first two bits of a block are its sync header and the other 128 are its payload, payload bit 0 first.
Payload byte k is payload bits 8k+7 to 8k, and payload word j (0 to 3) is payload bits 32j+31 to 32j.

.. list-table::
   :header-rows: 1

   * - block
     - header, first bit then second
     - payload
   * - data
     - 1, 0
     - 128 scrambled bits of the flit stream
   * - ``EIEOS``
     - 0, 1
     - bits 0 to 63 zero, bits 64 to 127 one
   * - ``SKP``
     - 0, 1
     - bit k is k mod 2 (every byte 0xAA)

A header of 0, 0 or 1, 1 is invalid.
An ordered-set block with any other payload is treated as a block with an invalid header.

Schedule
~~~~~~~~

Every transmitter repeats the same schedule on each lane: one ``EIEOS`` block, one ``SKP`` ordered set, then 17 data blocks.
A ``SKP`` ordered set is one ``SKP`` block, or two, where a lane needs it.
The block always sends one.
The partner may send two on some lanes, and the extra blocks sent on any lane never exceed those sent on any other lane by more than one.
A transmitter starts the schedule with its ``EIEOS`` after its reset, on all lanes at once.

The 17 data blocks of one schedule carry 8 x 17 x 16 = 2176 bytes of the flit stream, which is exactly 32 flits.
Byte n of this stream (n from 0 to 2175) travels on lane (n / 4) mod 8, in lane word n / 32, as byte n mod 4 of that word.
Lane word w is payload word w mod 4 of data block w / 4.
Flit f of the schedule is bytes 68f to 68f + 67, so a flit starts on byte 0 of lane 0 after every ``SKP`` ordered set.

Scrambling
~~~~~~~~~~

The payload of every data block is scrambled, and ordered sets are not.
Each lane has a 23-bit register ``s``, set to 0x1DBFBC + i for lane i at the end of every ``SKP`` ordered set, so the first data block after it starts from that value.
For each payload bit of a data block, in order:

.. code-block:: text

   out = in ^ s[22]
   s   = {s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^ s[4] ^ s[1]}

Descrambling is the same operation.

Block lock
~~~~~~~~~~

A lane gains block lock on the first ``EIEOS`` that it finds at any bit offset, with a ``SKP`` block right after it.
A locked lane counts blocks with an invalid header, clears the count on each ``EIEOS`` received in place, and loses lock at a count of 4.
It also loses lock on ``rx_rst_n<i>``.
Data blocks of a lane that is not locked are dropped.

Flits
-----

A flit is 68 bytes, 544 bits, bit b in byte b / 8 at position b mod 8.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - kind: 0 ``NULL``, 1 ``PROTOCOL``, 2 ``RETRY``, 3 ``INIT``
   * - 8:2
     - sequence number (``PROTOCOL``), or the sequence number asked for (``RETRY``); zero otherwise
   * - 15:9
     - acknowledge: the sequence number that the sender expects next
   * - 143:16
     - slot 0
   * - 271:144
     - slot 1
   * - 399:272
     - slot 2
   * - 527:400
     - slot 3
   * - 535:528
     - CRC bits 15:8
   * - 543:536
     - CRC bits 7:0

The CRC is CRC-16/CCITT-FALSE over bytes 0 to 65 in order: polynomial 0x1021, start value 0xFFFF, each byte most significant bit first, no reflection, no final inversion.
Its check value for the ASCII string ``123456789`` is 0x29B1.
Slots of flits other than ``PROTOCOL`` are zero and ignored.

Link layer
~~~~~~~~~~

Only ``PROTOCOL`` flits are numbered, from 0 after link initialisation, modulo 128.
A receiver keeps the sequence number it expects next.
A ``PROTOCOL`` flit with a good CRC and that number is taken, and the number advances.
One with a good CRC and an older number (up to 64 behind) is a duplicate and is dropped.
One with a good CRC and any other number, or any flit with a bad CRC, is dropped, and the receiver sends a ``RETRY`` flit naming the number it expects, unless it has sent one within the last 256 core cycles without taking a flit since.
The 256 core cycles count from the receiver's decision to send a ``RETRY``.
A ``RETRY`` names the number expected when the bad flit was dropped and carries the acknowledge current when it is sent, so its number can lie behind its acknowledge.

Every flit carries the sender's current acknowledge, which is also written afresh when a flit is replayed; the CRC is computed as the flit is sent.
An acknowledge of a good flit frees every flit before that number from the sender's replay buffer.
One that frees nothing is ignored.
A sender keeps at most 127 flits unacknowledged.

On a ``RETRY`` naming number s, the sender sends again every unacknowledged flit from s onward, then goes on with new flits.
A sender whose oldest unacknowledged flit has not been acknowledged for 1024 core cycles replays from that flit.
A receiver that regains sync after losing it sends one ``RETRY`` as soon as it is in sync again.
A sender with nothing to send sends ``NULL`` flits.

Link initialisation
~~~~~~~~~~~~~~~~~~~

After a core reset the block sends ``INIT`` flits until it receives a good ``INIT`` flit.
It then sends ``NULL`` and ``PROTOCOL`` flits, numbering from 0, and ignores further ``INIT`` flits until the next core reset.
Its first ``PROTOCOL`` flit carries a ``CREDIT`` message granting ``CMP_CREDITS`` completion credits.

The partner, on each good ``INIT`` flit, clears its link state (sequence numbers, replay buffer, credits held) and sends ``INIT`` flits until it receives a good flit of another kind.
It then sends its own grant of request credits in a ``CREDIT`` message.
A partner may keep the requests that it accepted before the ``INIT``, and complete them later.
The block therefore runs a quiet time of ``QUIET_CYCLES`` core cycles from the moment that it leaves ``INIT``.
During it nothing issues, and each ``CMP`` or ``MEM_DATA`` received is dropped, with its data, and its credit returned, without setting the link protocol error bit, whatever its link tag; a completion without a credit, and an opcode that the partner may not send, still set it.

Messages
~~~~~~~~

Each slot holds one message, or one data slot of a message.
A message header's bits 3:0 are its opcode.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - sender
     - fields
     - class
   * - 0
     - ``EMPTY``
     - both
     - 
     - 
   * - 1
     - ``MEM_RD``
     - block
     - 11:4 link tag, 57:12 line address
     - ``REQ``
   * - 2
     - ``MEM_WR``
     - block
     - 11:4 link tag, 57:12 line address, then four data slots
     - ``RWD``
   * - 3
     - ``CMP``
     - partner
     - 11:4 link tag; the write is done
     - ``CMP``
   * - 4
     - ``MEM_DATA``
     - partner
     - 11:4 link tag, then four data slots
     - ``CMP``
   * - 5
     - ``CREDIT``
     - both
     - 11:4 ``REQ`` credits, 19:12 ``RWD`` credits, 27:20 ``CMP`` credits returned
     - 

Other header bits are zero.
Data slot j of a line holds bytes 16j to 16j+15, byte k of the slot in bits 8k+7 to 8k.
The four data slots follow their header in the next four slots, in flit order and across flits if needed, with nothing between.
``EMPTY`` slots may only stand where no data slot is due.
The link tag is the index of the request's tracker entry, so a link tag is in use until its ``CMP`` or ``MEM_DATA`` arrives.

Credits
~~~~~~~

Each message of a class needs one credit of that class, held by its sender.
The partner grants ``REQ`` and ``RWD`` credits to the block, and the block grants ``CMP`` credits to the partner; ``CREDIT`` messages add to the receiver's count.
The block returns a ``CMP`` credit for each completion once its header has moved from the completion buffer into the response queue, or at once when it is dropped.
The partner returns ``REQ`` and ``RWD`` credits as it takes requests, at its own pace.
The block holds up to 65,535 ``REQ`` and 65,535 ``RWD`` credits, and a grant that would take a count beyond that leaves it at 65,535.
Every ``CREDIT`` message of a flit adds its counts in full, however many a flit carries.
A completion that arrives without a credit, a ``CMP`` or ``MEM_DATA`` whose link tag is not in use or belongs to a request of the other type, or an opcode that the partner may not send, is dropped and sets the link protocol error bit of ``STATUS``.

Resets at the ports
-------------------

Each domain can be reset alone, and the others go on.
A reset pin is sampled on the rising edges of its own domain's clock through a three-stage synchronizer.
The domain enters reset at the third rising edge after the pin falls and leaves it at the third rising edge after the pin rises, so its ports may still move a beat on the first three rising edges after the pin falls, and on none after that until the reset has ended.
From then on no port takes a beat while the logic behind it is in reset, or while a reset handshake at its FIFO is running.

.. list-table::
   :header-rows: 1

   * - reset
     - seen at the ports
   * - ``core_rst_n``
     - ``host_req_ready`` falls, and ``host_rsp_valid`` falls, possibly in the middle of a response.
       Every outstanding host tag is void.
       After the reset the link initialises again and the quiet time runs.
       The first response is one ``TAGS_VOID``, and ``host_req_ready`` stays low until the host has taken it, so every request taken later belongs to the new session.
       Power-on counts as a core reset, so the first response after it is also ``TAGS_VOID``.
       From four ``emu_clk`` cycles (16 ns) after ``core_rst_n`` falls, ``host_req`` takes no beat and ``host_rsp`` starts no response but ``TAGS_VOID``.
       The ``tx_data`` lanes send zero from the transmit FIFO's reset handshake until it refills, then restart the schedule with ``EIEOS`` and ``SKP``, so the partner loses block lock.
       ``LINK_ERRORS`` is cleared.
       A configuration answer not yet taken at the reset is sent after ``TAGS_VOID``.
   * - ``emu_rst_n``
     - ``host_req_ready`` and ``host_rsp_valid`` fall, and the registers take their reset values, apart from ``LINK_ERRORS``, which keeps its counts.
       The core drops any partial message, carries out every request that it had taken, and drops their answers.
       ``host_req_ready`` stays low until those requests have completed.
       A ``TAGS_VOID`` still owed for a core reset is dropped with them.
   * - ``tx_rst_n``
     - ``tx_data`` lanes send zero during the reset, then restart the schedule with ``EIEOS`` and ``SKP``.
       Flits in flight are lost, and the partner asks for their replay.
   * - ``rx_rst_n<i>``
     - lane i loses lock.
       The receive path leaves sync, drops flits until every lane has locked again, realigns on the next ``SKP`` ordered set, restarts flit framing on the first data word after it, and sends a ``RETRY``.
       A lane that loses lock on its own has the same effect.

Where requests meet
-------------------

The tables give the outcome wherever two requests can meet on one line or one resource, and the bench items that check it.
A bench item is a run of the top-level testbench (``+test=NAME``) or a unit testbench under ``tests/unit/``.
Where a check reads only what the ports show, it holds the outcome and not the cycle in which it happened.

.. list-table:: Tracker
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - outcome
     - checked by
   * - ``MEM_RD`` behind an older ``MEM_WR`` to its line
     - The read issues to the expander only after the write's completion has retired its entry, and returns the write's data.
     - ``+test=hazards``, ``+test=skew_ppm``, ``spa_tracker_tb``, ``spa_request_engine_tb``
   * - ``MEM_WR`` behind an older ``MEM_RD`` to its line
     - The write issues only after the read's completion has retired its entry, and the read returns the data from before the write.
     - ``+test=hazards``, ``spa_tracker_tb``, ``spa_request_engine_tb``
   * - ``MEM_WR`` behind an older ``MEM_WR`` to its line
     - The newer write issues only after the older one has completed, so the line ends with the newer data.
     - ``+test=hazards``, ``spa_tracker_tb``, ``spa_request_engine_tb``
   * - two ``MEM_RD`` to one line
     - No stall. Both may be at the expander at once, and their answers come in either order.
     - ``spa_tracker_tb`` (back-to-back reads of one line), ``+test=hazards``
   * - requests to different lines
     - Requests issue to the expander in host order, and their answers come in any order.
     - ``spa_tracker_tb``, ``spa_request_engine_tb``
   * - the head meets an entry that retires in the same cycle
     - The compare still sees the entry, so the head issues in the next cycle at the earliest.
     - ``spa_tracker_tb``
   * - an issue and a retire of another entry in one cycle
     - Both take effect. The next entry offered is the lowest free one other than the entry just filled, which may be the one just retired.
     - ``spa_tracker_tb`` (free-entry case), ``+test=hazards`` (offer sweep)
   * - every entry in use
     - The head waits for a retire, and nothing is lost.
     - ``spa_tracker_tb`` and ``spa_request_engine_tb`` at 32 entries, and ``+test=hazards`` (tracker full, reached 50 times at 32 entries)
   * - a completion whose link tag is not in use, is used by a request of the other type, or came twice
     - Dropped with its data, its ``CMP`` credit returned, and the link protocol error bit of ``STATUS`` set.
     - ``spa_response_tb``

.. list-table:: Single-port memories
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - outcome
     - checked by
   * - write data SRAMs: a write's data read for the link and a host data beat in one cycle
     - The read wins. The beat waits a cycle in the host request FIFO, and ``host_req_ready`` falls only if the FIFO fills.
     - ``+test=write_burst``, ``spa_request_engine_tb``
   * - response data SRAMs: a data slot from the link and a read for the host in one cycle
     - The link write wins, since the receive path cannot stall, and the host read waits a cycle.
     - ``spa_response_tb`` (random traffic with a slow host), ``+test=cmp_burst``, ``+test=workload``
   * - request queue: a dequeue and an enqueue in one cycle
     - The dequeue wins and the enqueue waits in the host request FIFO. An empty queue passes a request straight to its head.
     - ``+test=hazards`` (issue after a stall, at least 0.88 a cycle), ``spa_request_engine_tb``
   * - response queue: a dequeue and an enqueue in one cycle
     - The dequeue wins and the completion waits in the 16-entry completion buffer.
     - ``+test=cmp_burst``, ``spa_response_tb`` (burst of 16)
   * - replay buffer: a replayed flit and a new flit
     - They never meet on the SRAM, because at most one flit is chosen every two core cycles. A ``RETRY`` flit goes first, then replayed flits, then new ones, which wait.
     - ``+test=replay``, ``spa_transmitter_tb``

.. list-table:: Queues and credits
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - outcome
     - checked by
   * - host request FIFO full
     - ``host_req_ready`` stays low, and the beat waits at the host.
     - ``+test=hazards``, ``+test=write_burst``
   * - a write's header taken, its data beats not yet in
     - The write enters the request queue only after its second data beat is written, so no later request issues ahead of it.
     - ``+test=write_burst``, ``spa_request_engine_tb``
   * - a read whose last data arrives in a flit that fails its CRC
     - The answer waits until the replayed flit passes, and no partial data reaches the host.
     - ``+test=write_burst``
   * - an issue uses a credit in the cycle that a ``CREDIT`` message returns some
     - Both count. A request never issues without a credit of its class.
     - ``+test=min_credit``, ``spa_request_engine_tb``
   * - completions in a burst, all ``CMP`` credits in use
     - Each lands in the completion buffer. A ``CMP`` credit returns as its header moves into the response queue, or at once when it is dropped, and never beyond the grant.
     - ``+test=cmp_burst``, ``spa_response_tb``
   * - a completion without a ``CMP`` credit
     - Dropped, with the link protocol error bit of ``STATUS`` set.
     - ``spa_response_tb``
   * - a completion in the quiet time
     - Dropped with its data, and its credit returned at once.
     - ``+test=reset_core``, ``spa_response_tb``

.. list-table:: Configuration during traffic
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - outcome
     - checked by
   * - configuration and memory requests mixed
     - Configuration requests are answered in the order received. Their answers may come before or after memory answers, but never between the two beats of an ``RD_DATA``.
     - ``+test=config``, ``spa_host_if_tb``
   * - a ``CFG_WR`` and a later ``CFG_RD`` of one register
     - The read returns the written value.
     - ``+test=config``, ``spa_host_if_tb``
   * - a configuration tag equal to an outstanding memory tag
     - Allowed. The tag is only echoed.
     - ``+test=config``
   * - ``QUIET_CYCLES`` or ``CMP_CREDITS`` written while the link runs
     - The value reads back at once and takes effect at the next link initialisation.
     - ``+test=config``, ``+test=reset_core``, ``spa_host_if_tb``
   * - a ``STATUS`` read while a lane loses lock or a status bit changes
     - The read shows the bit up to three ``emu_clk`` cycles late.
     - ``+test=reset_rx``, ``+test=config``
   * - a ``STATUS`` read right behind a malformed beat
     - The read already shows ``host_error``.
     - ``+test=config``
   * - a configuration answer not yet taken at a core reset
     - Sent after ``TAGS_VOID``.
     - ``+test=reset_core``, ``+test=config``, ``spa_host_if_tb``

.. list-table:: Reset of one domain while the others run
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - outcome
     - checked by
   * - ``core_rst_n`` in mid-traffic
     - As in the table of resets above. A write whose header moved before the reset loses its remaining data beats and never reaches the expander. The host still sends those beats; they are dropped without setting ``host_error``.
     - ``+test=reset_core``, ``spa_host_if_tb``, ``spa_async_fifo_tb``
   * - ``emu_rst_n`` in mid-traffic
     - As in the table of resets above. A request still in the host request FIFO may be carried out or lost, and its answer is dropped either way.
     - ``+test=reset_emu``, ``spa_host_if_tb``, ``spa_async_fifo_tb``
   * - ``tx_rst_n`` in mid-traffic
     - As in the table of resets above.
     - ``+test=reset_tx``, ``spa_transmitter_tb``
   * - ``rx_rst_n<i>``, or a lane losing lock, in mid-traffic
     - As in the table of resets above.
     - ``+test=reset_rx``, ``rx_latency_tb``
   * - an access in the first cycle after a reset ends
     - Taken as in normal operation.
     - ``+test=reset_emu`` (``SCRATCH`` read at the first edge), ``+test=reset_core`` (request held through the reset), ``+test=reset_tx`` and ``+test=reset_rx`` (write and read of a new line)
   * - a reset of one side of a FIFO while the other side runs, a second reset before the handshake of the first has ended, or both sides at once
     - The handshake closes the peer's port before either pointer clears, and the FIFO reopens once both sides are out of reset.
     - ``spa_async_fifo_tb``

The top-level testbench takes the tracker size from one parameter, 32 by default, and every run passes at 32 and at 128 entries (the verification plan gives the runs).
The issue rate after a stall, which review case R12 asks for, can be told only at 128 entries, since at 32 only 31 reads are timed after the stall.

Cases that no bench item checks:

- The request queue full, with 256 requests waiting behind a stalled head. No run holds more than about 130.
- The response queue full while the host holds ``host_rsp_ready`` low. The slowest host of the benches takes every other beat.
- Resets of two domains that overlap in mid-traffic, such as ``core_rst_n`` and ``emu_rst_n``, or two lane resets. The benches reset one domain at a time, apart from power-on.
- At the top level, a completion that the partner may not send (no credit, a link tag not in use or of the other type, a reserved opcode). The partner model never sends one, so only ``spa_response_tb`` checks them.
- At the top level, a write whose header moved just before a core reset. The testbench places core resets where the host shows no write, and only ``spa_host_if_tb`` checks that the rest of the write is dropped.
- The cycle in which a single-port memory serves the winner. The benches check that data and order come out right, not which side waited.
