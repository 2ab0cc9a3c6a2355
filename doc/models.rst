We model-check the ordering and replay rules in two Murphi models before the RTL is written.
The message model follows requests, completions, credits and flits between the host, the block and the expander.
The pipeline model follows the request engine's issue pipeline cycle by cycle.
Both run with Rumur (2025.02.02) on 4 threads, the generated C compiled with ``cc -O2 -mcx16 -pthread``.
``model/run.sh`` runs both and exits non-zero if either fails, and ``model/run.sh --bad`` runs the broken variants kept in ``tests/cases/model_*.patch``, each of which must end in its own counterexample.
Build output goes to ``build/model/``.

Message model
~~~~~~~~~~~~~

``model/spa_messages.m`` holds the host, the request engine with its tracker and credits, the link layer of both sides and the expander.
Its size is the smallest at which requests collide:

* two lines, three host requests and two tracker entries;
* one ``REQ`` and one ``RWD`` credit;
* sequence numbers modulo 4, standing for modulo 128, with at most 3 flits unacknowledged, standing for 127;
* two flits on the wire in each direction;
* one lost or corrupted flit, in either direction and of any kind, and one core reset, each at any point.

The host chooses the type and line of each request, so every sequence of reads and writes is covered.
The expander completes its requests in any order.
A ``MEM_WR`` header and its data travel in two flits, and so do a ``MEM_DATA`` header and its data, which covers a message whose data slots cross into the next flit.
A message that a state does not expect is an error, for example data without a header, a header not followed by its data, a completion for an entry that holds no such request, or a credit beyond the grant.

The model checks:

* ownership: one outstanding request per link tag at the expander, one tracker entry per host tag, no request sent without a credit;
* data: a read returns the data of the newest older write to its line, or the initial data;
* order: two writes to one line land at the expander in request order;
* deadlock: no state without a successor, and from every state all host requests can still be answered or voided (a Rumur liveness property, which also finds endless replays).

After a core reset the host's outstanding requests are void, and a later read of a line with a voided write is not checked for data, because that write may or may not have landed.

Pipeline model
~~~~~~~~~~~~~~

``model/spa_issue.m`` fires one rule per core cycle.
Each cycle takes four inputs: a new request from the host stream, the retire of one outstanding link tag, a returned credit of either class, and whether the transmitter has room.
It holds every table that the issue decision reads or writes: the host word waiting at the request queue, the request queue (two deep), the head register, the tracker entries with valid bit and payload, the offered entry, and the credits.
It has only the stalls and bypasses that the specification states:

* the head issues when no valid entry conflicts, an entry is offered, a credit of its class is held and the transmitter has room;
* an entry written at the end of a cycle is seen by the compare in the next;
* the offered entry is kept until a request issues into it, and its successor is the lowest free entry with the offered one masked out, taken from the registered valid bits;
* the head's fields are written into the offered entry every cycle, and the issue sets only the valid bit;
* a completion clears its entry's valid bit by link tag, in the same cycle as an issue if need be;
* the request queue gives dequeue priority over enqueue, and a request reaches the head register directly when the queue is empty.

The size is three entries, five requests, two lines and one credit per class.
The model checks that an issue never finds its entry or its link tag in use, that a valid entry keeps the payload it was issued with, that requests issue in order and never past an older conflicting request, and that from every state all requests can still complete.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - state size
     - run time, 4 threads
   * - message model
     - 15,875,291
     - 45,694,669
     - 390 bits
     - 149 s (56 s to explore, the rest to prove liveness on one thread)
   * - pipeline model
     - 332,425
     - 3,655,030
     - 136 bits
     - 16 s

Both pass.
The pipeline model at two entries and four requests has 37,333 states and runs in 1 s.

Decisions in writing the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We had to settle these points, which the specification should state where it does not already:

* A sender keeps at most one flit fewer unacknowledged than there are sequence numbers (127 of 128), because an acknowledge of all 128 reads as an acknowledge of none.
* A receiver that drops a duplicate must send its acknowledge again. The model sends a ``NULL`` flit for it, and the block does so by sending ``NULL`` flits whenever it has nothing else to send.
* A duplicate, up to half the sequence space behind, is dropped without a ``RETRY``. Any other wrong number, or a bad CRC, gives one ``RETRY`` until a flit is taken.
* Every flit carries the acknowledge current when it is sent, also on a replay.
* ``CREDIT`` messages travel in numbered flits and are replayed like any other message, so a lost flit never loses a credit.
* At link initialisation the expander grants only what its buffers can take at that moment. Credits that it still owes for requests of the old session are returned later in ``CREDIT`` messages. A partner that granted its full buffers again while keeping old requests could be overrun.
* The block queues a read's response only when the flit with its data has been taken, and holds a ``MEM_DATA`` header that arrived in a good flit until then.
* The quiet time after link initialisation must cover the delivery of the last completion of the old session to the block, replays included, not only the expander's completion time. ``QUIET_CYCLES`` must therefore be at least the expander's longest completion time plus the longest time to deliver a completion over the link, which includes at least one replay timer period (1024 core cycles) and the round trip.

Some points are abstractions and need no statement:

* The host sends a request only into an empty request queue in the message model, because requests behind the head take no part in issue. The pipeline model covers the queue.
* In the message model the block may issue into any free entry, which covers every allocation rule. The pipeline model checks the one chosen.
* The replay timer fires only when both directions are idle, and ``NULL`` flits are sent only on an idle link, to keep the state count down.
* The payload of a free entry is left undefined, except in the offered entry when it is valid, where the every-cycle write would show as a corrupted payload.

Counterexamples and directed tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample below becomes a directed test of the top-level testbench, stated at the host and link ports.

.. list-table::
   :header-rows: 1

   * - case
     - found by
     - fix
     - directed test
   * - The plan's free-entry rule (second lowest free after an issue). Read A issues into entry 0 and entry 1 is offered. A completes in the next cycle. Read B issues into entry 1 a cycle later, the rule offers entry 1 again, and read C's fields overwrite B's entry, so C goes out with B's link tag.
     - pipeline model, kept as ``model_no_mask.patch``
     - The offer is kept until a request issues into it, and its successor is the lowest free entry with the offer masked out.
     - Grant one ``REQ`` credit. The host sends reads A, B and C to three lines back to back. The partner returns A's ``MEM_DATA`` and the ``REQ`` credit in one flit, then B's credit at once without completing B. C must go out with a link tag other than B's, and every host tag must get its own data.
   * - The quiet time counts only the expander's completion time. A read is lost once and replayed, the expander takes it, and the core is reset. The expander completes the old read near the end of the quiet time, the quiet time ends, and the old ``MEM_DATA`` arrives afterwards and would retire a new request's entry.
     - message model, kept as ``model_quiet_time.patch``
     - ``QUIET_CYCLES`` covers the completion time and the delivery with a replay, as above.
     - Reset the core with a read outstanding at the partner. The partner completes it at its longest completion time and corrupts that flit once, so that it arrives by replay. After ``TAGS_VOID`` the host writes line X and reads it back. The old ``MEM_DATA`` must be dropped, and the read must return the new write's data.
   * - As many unacknowledged flits as sequence numbers. The block acknowledges all four of the expander's flits with the number that the oldest one carries, the expander frees nothing, its replay timer fires, and the block takes an old ``CMP`` as new.
     - message model, kept as ``model_replay_window.patch``
     - At most 127 flits unacknowledged.
     - The partner withholds its acknowledges while the host keeps writing. The block must stop sending ``PROTOCOL`` flits with 127 unacknowledged and go on after the acknowledge, and the partner must see no flit twice.
   * - A lost acknowledge with duplicates dropped silently. The block's only ``NULL`` flit after the expander's last completion is corrupted, the expander replays on its timer, the block drops both duplicates without acknowledging them, and the expander replays for ever (a liveness failure).
     - message model, before the duplicate sent an acknowledge again
     - A dropped duplicate is acknowledged again, which ``NULL`` flits on an idle link do.
     - With no other traffic, corrupt the flit that carries the block's acknowledge of the partner's last completion. The partner's replay timer fires, and the block must drop the duplicates, acknowledge them, give no second response to the host, and leave the partner's replay buffer empty.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* ``CMP`` credits and the completion buffer, the host's pace in taking responses, and the response queue.
* Resets other than one core reset, the ``TAGS_VOID`` handshake, loss of sync on the receive path (which loses flits as the lost-flit case does) and the transmit reset.
* More than one fault per run, timer values and the ``RETRY`` hold-off in cycles.
* Configuration packets and the write data and response data memories.
* In the pipeline model, the link itself: the transmitter's room and the partner's completions and credits are free inputs, constrained only to retire outstanding link tags and return credits that were spent.
* Sizes beyond two lines, and beyond two entries in the message model and three in the pipeline model.
