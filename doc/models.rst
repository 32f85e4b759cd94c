Protocol models
===============

The ordering rules of Pelmo-MMP are checked on two Murphi models before the RTL of
``exec_pipeline``, ``protection``, ``commit_scheduler`` and ``trip_sequencer``. The
message model (``model/messages.m``) follows packets, commits, executions, trips,
sweeps and re-enabling as atomic steps of abstract agents. The pipeline model
(``model/pipeline.m``) follows the execution pipeline of the Pelmo-MMP units chapter
(section Execution pipeline) one clock edge at a time. Both are checked exhaustively by
rumur. ``make model`` runs them outside CI with three threads and stops every run after
five minutes, which counts as a failure.

Each model has a constant ``VARIANT``. Value 0 is the design as specified and must pass.
Every other value restores one reading of the documents that the model disproved, or
removes one stall or forwarding path, and its run passes only when the verifier reports
the expected error. These runs keep the evidence that each check can fail.

Liveness is checked as rumur defines it: from every reachable state, a state with the
property can be reached. This is weaker than "always eventually" under fairness, since
it assumes a helpful environment (``book_tready`` and new requests), and it is what
"eventually" means below.

Message model
-------------

The model holds 2 makers, 2 banks of 2 rows (4 slots), mass quotes of 2 entries of
quantity 1, at most 2 packets in the stream, a staging queue of 2 packets, 1 execution
in flight, commit FIFOs of 2 per bank, a book-update queue of 2 records and, in the
ticking run, a window of 2 buckets over a tick number of 2 bits. Maker 0 starts enabled
and maker 1 starts either enabled or as after reset.

.. list-table:: Agents
   :header-rows: 1

   * - agent
     - steps
   * - ingress
     - a mass quote or configuration packet arrives and is validated
   * - scheduler
     - drains the pipeline, pauses the sweep, checks the maker again, sends both
       entries on quote ports A and B with their book records, applies configurations
       and ticks
   * - bank slice
     - writes commit FIFO entries, reads and writes the walk's row slot as a
       read-merge-write of two steps
   * - execution pipeline
     - issue (with the same-slot hold), bank read, check and grant with a free choice of
       trip, write-back
   * - trip sequencer
     - joins a tripped or disabled maker after its write-back, walks rows, offers delete
       records, runs one scrub row after each tick
   * - book egress
     - one queue for commit, delete, reject and configuration records

.. list-table:: Properties
   :header-rows: 1

   * - class
     - property
   * - ownership
     - no maker is enabled again while it owns a slot; a walk ends with no slot of a
       swept maker; a walk write finds the slot as it read it (no second writer)
   * - data
     - a granted execution saw the slot's committed owner, state and size; a slot's
       execution record belongs to its current owner
   * - order
     - one slot's book records are queued in the order of its writes; an earlier entry
       never overwrites a later one of the same message; no execution is granted
       between a message's first and last slot write; a message is rejected on arrival
       only when no configuration of its maker waits ahead of it
   * - progress
     - executions drain, packets drain, every walk ends; no state without a step
   * - records
     - no execution record reaches the age at which its tick number would wrap

Left out: validation reasons 1 to 4, prices and sides (one quantity per slot), entries
that empty a slot, the trip event port (``trip_ready`` is always high), reset and the
initialization walk, the per-maker totals (the trip is a free choice at every grant, which
covers every limit setting), executions issued during a commit's last cycles, and the
16-cycle service bound. The ticking run (one packet) and the plain run (two packets, no
tick) are separate because together they exceed five minutes.

Pipeline model
--------------

One rule firing is one clock edge, with a new request or none and a tick or none as its
inputs. The model holds 2 makers, 3 slots (slots 0 and 1 of makers 0 and 1 share bank 0,
slot 2 of maker 0 is in bank 1) with 2 contracts each, issue, bank, return, check 1,
check 2 and write-back stages, the slot table, the counter table (contracts modulo 8 and
series), the current and oldest bucket snapshots and series counts, the decrement queue,
the trip flags and the tick number (2 bits, window of 2 buckets, one scrub row at each
tick). The contracts limit is 2 and the series limit 1, so that trips come early.

Issue holds a request while an execution on the same slot is at distance 1 to 4, while
an execution on the same bank is at distance 4, and while the decrement queue and the
executions in flight could exceed 8 entries. The check takes the totals of the youngest
older granted execution of the same maker: at distance 1 from the totals register, at
distances 2 to 4 from the counter write that the execution's own counter read missed
(captured at edges I+3, I+2 and I+1), and from the counter read otherwise. The counter
model returns the old word when a read and a write of one address share an edge. The
trip flag is set at the grant edge I+4, the slot and counter writes happen at I+5, a
tick closes the port from the next cycle, and the tick walk runs once the port buffer,
the pipeline and the decrement queue are empty.

A sequential reference is updated at each check 2 in request order, and every check is
compared with it: the grant, the window contracts, the series count and the trip. When
the pipeline is empty the slot table must equal the reference in remaining size and in
every record inside the window. At every edge the series count of each maker must equal
the slots with a record in the window, the current bucket's count the slots stamped in
it, and the oldest bucket's count those stamped in it plus its queued decrements. A slot
read must never be captured at or before the write-back edge of a granted execution on
the same slot, and a read and a write-back must never meet in one bank.

Left out: the percentage total (it takes the same forwarding path as contracts), the port
skid buffer (a one-entry buffer that is refilled in the cycle that it empties),
configurations, commits and sweeps, the trip event queue, and ticks closer than one tick
walk apart.

Findings and decisions
----------------------

.. list-table::
   :header-rows: 1

   * - variant
     - counterexample
     - decision
   * - messages 1
     - A trip adds the maker to the sweep two cycles after its trip event. A configuration
       that enables the maker is applied when the pipeline is empty, which can be before
       the join, so it finds no sweep covering the maker and enables it while it still
       owns its slots. The walk then deletes slots of an enabled maker.
     - A maker is reported in ``sweep_covered`` from its trip or its disabling until its
       walk ends, not only once it has joined.
   * - messages 2
     - Two entries of one message for one bank arrive on ports A and B in one cycle. If
       the bank FIFO takes B first, the earlier entry wins and the slot's writes leave
       the order of its book records.
     - A bank FIFO enters port A's operation before port B's when both arrive together.
   * - messages 3
     - A walk row reads a slot, an execution's write-back lands on it, and the walk then
       writes back its stale copy. The execution's size and record are lost.
     - When an execution writes a slot between the walk's read and write, the bank slice
       applies the walk's rule again to the written data.
   * - messages 4
     - A configuration that enables maker M waits in the scheduler while ingress
       validates the mass quote behind it and rejects it with reason 5.
     - Reasons 5 and 6 are decided when the message reaches commit, where they are checked
       again already.
   * - messages 5
     - Maker B trips while row 0 is in progress for maker A. If the walk ends at the row at
       which B joined, B's slot in row 0 is never deleted.
     - A maker that joins during a row is covered from the next row, and the walk goes one
       full round from there.
   * - messages 6
     - Issue is released when the last commit operation has been sent, while a bank FIFO
       still holds it. An execution is then granted between the first and last write.
     - Issue stays held until every bank has returned all commit credits of the message.
   * - messages 7
     - A commit starts while a bank still offers a delete record. Its update record is
       queued ahead of the delete of the same slot.
     - Confirms that a commit waits for ``sweep_quiet``, which includes every delete
       record taken by egress.
   * - messages 8
     - A commit that keeps the record when the owner changes leaves a record of another
       maker in the slot.
     - Confirms the rule of the interface.
   * - pipeline 1 to 3
     - Without the same-slot hold at distance 1, 2 or 3 an execution reads the slot
       before its predecessor's write-back and counts the series again.
     - Holds as specified.
   * - pipeline 4
     - No counterexample. An execution on the same slot at distance 4 is in the same bank,
       so the bank hold delays it to distance 5.
     - The same-slot hold needs to cover distances 1 to 3 only.
   * - pipeline 5
     - Without the bank hold a read and a write-back meet in bank 0.
     - Holds as specified.
   * - pipeline 6 to 9
     - Without forwarding from distance 1, 2, 3 or 4 the check misses the predecessor's
       contracts.
     - Forwarding as specified above.
   * - pipeline 10
     - With the trip flag set at the write-back edge, the execution in the next cycle of
       the tripped maker is granted.
     - Trip flag set at the grant edge I+4.
   * - pipeline 11
     - No counterexample (see Runs).
     - The tick walk waits for the decrement queue as specified.
   * - pipeline 12
     - Without the scrub a record that left the window comes back as current when the
       tick number wraps, and the series count no longer matches the slots.
     - One scrub row at every tick, each record cleared before its tick number wraps.

The message model also showed a deadlock when a tick waits for the previous tick's scrub
row while a waiting commit pauses the walk. The tick therefore never waits for a scrub
row. Scrub requests must be counted rather than dropped when a row waits behind a sweep
row or a commit, because the design relies on every row being visited within 256 ticks.
The model lets a tick arrive only when the previous scrub row is done. The 2,048 cycles
between ticks give this only while no held delete or pause keeps the scrub row waiting
longer, so the model does not judge the scrub's progress while the book stream is stalled.
The scrub count's assertion and ``+test=scrub_stall`` do (Pelmo-MMP units, section
trip_sequencer). The model's banks also acknowledge a row only once its delete is taken,
where the design's banks acknowledge it once written and a scrub row may then pass a held
delete. For sweep rows and commits the order is the same in both, since neither starts
while a delete is held.

The walk is modelled as writing every slot of its row, because the Pelmo-MMP units
chapter (section bank_crossbar and slot_bank) makes each walk access a read-merge-write
of two accesses.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - result
     - states
     - rules fired
     - time (s)
   * - messages
     - no error
     - 10,368,043
     - 43,485,401
     - 182
   * - messages, ticking
     - no error
     - 9,858,774
     - 39,371,948
     - 147
   * - pipeline
     - no error
     - 5,108,448
     - 15,285,936
     - 203

Every variant listed above except pipelines 4 and 11 ends on its expected error within
20 seconds, and ``make model`` takes about 11 minutes in all. Pipelines 4 and 11 ran to completion without an error (5,108,448 states, as
many as the design itself) and are not part of ``make model``. The tick walk's wait for the decrement queue
could not be shown in the model: a decrement drains in any cycle without a snapshot
read, so the queue is always empty by the time the pipeline is. It matters once a
decrement takes more than one cycle, and the bench must cover it.
