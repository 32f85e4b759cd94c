Pelmo-MMP units
===============

This chapter fixes the units of ``pelmo_mmp``, the signals between them and the cycle in
which each signal is valid. Types and field layouts are those of ``pelmo_pkg``. Every
unit takes ``clk``, and every unit with control state takes ``rst`` (synchronous, active
high, the core reset). Units that drive
a port also take ``rst_port`` (synchronous, active high, asserted one cycle ahead of
``rst``), which clears their ready and valid outputs. Units with clock gates also take
``scan_en``.

Edges are numbered from the issue edge I, at which a request enters the issue register.
A signal "in cycle I+n" is valid in the cycle that ends at edge I+n, so the register or
macro that takes it captures it at edge I+n.

Execution pipeline
------------------

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - I-1
     - port
     - request captured in the port buffer (two entries, ready from a flip-flop)
   * - I
     - issue
     - hazard checks passed, request in the issue register
   * - I+1
     - bank
     - slot macro, counter, limit and oldest-bucket snapshot macros capture their read
       addresses
   * - I+2
     - return
     - slot read data, selected at the hub, captured in the return register, with the counter,
       limit and snapshot data registered in protection
   * - I+3
     - check 1
     - slot check, quantity times reciprocal, series action and write-back image
       registered, and the forwarded base totals in protection
   * - I+4
     - check 2, grant
     - window totals, limit compare and trip, then the grant register at the pins, trip flag and
       totals register
   * - I+5
     - write-back
     - slot write-back (granted only) and counter write captured by their macros

Issue takes the request at the head of the port buffer at edge I unless one of these
holds it:

.. list-table::
   :header-rows: 1

   * - hold
     - condition in the cycle before edge I
   * - same slot
     - an execution on the same slot is in the issue, bank, return or check register
       (issued at I-1 to I-4)
   * - same bank
     - a granted execution on the same bank is in the check register (issued at I-4), so
       its write-back would meet this read at edge I+1
   * - commit tail
     - ``bank_busy`` is set for the request's bank
   * - scheduler
     - ``issue_hold``
   * - trip events
     - ``trip_queue_full``
   * - series moves
     - ``decrement_full``

The same-slot hold at distance 4 is redundant. A granted execution at that distance is on
the same bank and holds the request by the bank hold, and a refused one writes nothing
back. A refused execution never holds its bank.

``exec_pipeline``
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``exec_req_*``, ``exec_grant_*``
     - ports
     - as in the interface
   * - ``issue_hold``
     - in
     - from the scheduler: issue no request (requests stay in the port buffer)
   * - ``bank_busy``
     - in
     - 16 bits from the scheduler: issue no request to these banks
   * - ``port_close``
     - in
     - from the scheduler: accept no new request (ready low from the next cycle), while issue
       continues
   * - ``ready_enable``
     - in
     - both initialization walks done
   * - ``trip_queue_full``
     - in
     - from the trip sequencer: hold issue
   * - ``decrement_full``
     - in
     - from protection: hold issue
   * - ``port_empty``
     - out
     - no request waits in the port buffer
   * - ``pipe_empty``
     - out
     - no execution between issue and write-back, write-back included
   * - ``pipe_decided``
     - out
     - no execution between issue and check 1, so every issued execution has its grant
       and trip decision, though a write-back may still be in flight
   * - ``bank_read`` (exec_read_t)
     - out
     - cycle I+1, only for a slot whose bank exists
   * - ``bank_rdata`` (slot_t)
     - in
     - cycle I+2, from the crossbar's return multiplexer
   * - ``bank_write`` (exec_write_t)
     - out
     - cycle I+5, from the write-back register, granted executions only
   * - ``prot_issue_valid``, ``prot_issue_maker``
     - out
     - cycle I+1: protection presents its read addresses from these
   * - ``tick_now``
     - in
     - from protection, 9 bits, used at check 1 for the series action and the slot's
       new record
   * - ``check_valid``, ``check_maker``, ``check_slot_ok``, ``check_qty``,
       ``check_pct``, ``check_series``, ``check_old_bucket``, ``check_tag``
     - out
     - cycle I+4, from the check 1 register: slot check passed, quantity, percentage
       increment (22 bits), series action and the bucket of the slot's record
   * - ``prot_refuse``, ``prot_trip``
     - in
     - cycle I+4, combinational from protection: refuse with status 1, and trip

``exec_req_ready`` is registered. Its flip-flop takes ``ready_enable``, ``port_close`` and
the port buffer's next count, and ``port_close`` follows the ``tick`` pin in the same
cycle, so ready falls in the cycle after a tick.

``protection``
~~~~~~~~~~~~~~

Protection owns the counter, limit and four snapshot macros, the enable and trip flags, the
tick number, the decrement queue, the tick walk and configuration.

The counter word of a maker holds its cumulative contracts and percentage, its series
count in the window and the series count of the current bucket. The snapshot word of
bucket b (macro b mod 4, address {b/4, maker}) holds the cumulative contracts and
percentage at the start of the bucket and the number of the maker's series whose latest
execution fell in it. The window totals are the cumulative counters minus the oldest
bucket's snapshot.

An execution forwards the totals of the youngest older granted execution of the same
maker that its counter read cannot see. At check 1 the base totals are taken from the
results of the executions at distances 2, 3 and 4, else from the counter read. The
execution at distance 4 writes the counter at the edge at which this read is captured,
and the macro then returns the old word, which is why three results are kept. At check 2
the result registered at the edge before (distance 1) takes precedence over the base.
Both sums and both limit compares are formed before the select.

The trip flag is set at edge I+4, so the check of the next execution sees it. The counter
write is captured at I+5, and the trip event is registered at I+5.

A granted execution that moves a series out of an older bucket enqueues that bucket in the
decrement queue of 16 entries at edge I+5. ``decrement_full`` is registered and set when
nine or more entries remain after the edge, so seven entries stay free for the executions
that can still enqueue before the hold takes effect. A decrement is a read and a write of
one snapshot word over three cycles. It yields to an issue read of the same snapshot
macro, and it runs only while protection is idle, draining for a tick or waiting to apply
a configuration.

A tick walk starts when protection is idle and sees ``tick_start``, which the scheduler holds
until ``tick_done``, so a request raised during the initialization walk is taken when that
walk ends. The walk itself waits for an empty decrement queue. For each maker in turn it reads the counter and the current and
oldest snapshots, writes the current bucket's series count into its snapshot, writes the
cumulative counters as the start of the next bucket, and subtracts the expiring bucket's
series count from the window count. The walk takes 130 cycles and ends with
``tick_done``, at which the tick number advances.

A configuration is offered with ``cfg_valid``, which the scheduler holds until
``cfg_done``. Protection waits three cycles, so that a trip of a drained execution has
reached ``sweep_covered``, and then for an empty decrement queue and, for an enabling, a
maker that no sweep covers. It then applies the configuration in four cycles: the limits,
for an enabling the counter word and the 16 snapshot words, and finally the flags.
``cfg_done`` pulses with the flags, and ``disable_valid`` pulses with it when an enabled
maker that has not tripped is disabled. A request is not taken again in the cycle of its
own done pulse.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``prot_issue_*``, ``check_*``, ``prot_refuse``, ``prot_trip``
     - in, out
     - with the execution pipeline
   * - ``maker_enabled``, ``maker_tripped``
     - out
     - 64 bits each, from flip-flops
   * - ``tick_now``
     - out
     - tick number, whose bits [3:0] are the current bucket
   * - ``decrement_full``
     - out
     - registered: nine or more series moves wait
   * - ``tick_start``, ``tick_done``
     - in, out
     - tick walk, the request held until the done pulse
   * - ``cfg_valid``, ``cfg_maker``, ``cfg_enable``, ``cfg_limits``
     - in
     - configuration, held by the scheduler through ``cfg_done``
   * - ``cfg_done``
     - out
     - pulse when the configuration is applied
   * - ``sweep_covered``
     - in
     - 64 bits from the trip sequencer: makers that a walk covers or is about to cover
   * - ``trip_event_valid``, ``trip_event_data``
     - out
     - registered at I+5: a trip, with the 64-bit event
   * - ``disable_valid``, ``disable_maker``
     - out
     - a configuration has disabled a maker: sweep it
   * - ``init_done``
     - out
     - own initialization walk finished (256 cycles)

``trip_sequencer``
~~~~~~~~~~~~~~~~~~

The trip sequencer queues trip events (eight entries) behind the trip port register and
sweeps the banks. ``trip_queue_full`` is registered and set once two events wait in the
queue, not counting the one offered at the port. It ignores a pop in the same cycle, so
``trip_ready`` reaches only the port register's load enable and the queue head. Eight
entries hold the executions already past issue when the flag rises.

The sweep set holds the makers being swept. A trip joins it two cycles after its trip
event, when the tripping execution's write-back has landed. A disabled maker joins at the
edge after ``disable_valid``, since it has no write-back in flight. ``sweep_covered`` is the
sweep set together with a tripping maker from the cycle of its trip event, so a maker is
covered without a gap from its trip or its disabling until its walk ends.

Rows are walked one at a time with a ``walk_op_t`` broadcast, held until every bank has
acknowledged. A bank acknowledges once it has written the row, and a delete record that it
offered may still wait for egress. ``delete_held`` tells the sequencer, two edges after a
bank raises or drops its delete, whether any bank still holds one. A sweep row starts only
when none does, so a bank never holds two deletes. The row's mask is the sweep set when
the row starts. Any join sets the count of rows left to 256, and the walk then runs from the next row that starts, so a
maker that joins during a row is covered by the 256 rows after it. The row in progress at
the join is visited again as the last. The set is cleared when the count reaches zero, no
row is in progress and no delete is held.

After reset the sequencer runs the initialization walk, 256 rows of ``clear`` in every bank
at once, which no pause stops. A scrub row is requested after each tick walk and starts
ahead of any sweep row. ``scrub_count`` counts requests until their rows start. Scrub
requests must never be lost, because every row must be visited within 256 ticks. A scrub
row never waits for egress. While a delete is held it carries an empty mask, so it clears
old records and deletes nothing, and the swept slots of its row are left to the sweep's
own visit. A scrub row therefore waits only for the row in progress, which every bank
writes within a walk's time whatever the book does, and for a pause. The pause is never
raised during a tick walk, and a tick that finds it raised while a mass quote waits
clears it, while a commit or a configuration record that holds it holds the ticks as
well. No request is added while a scrub row waits for a pause, so the count stays far
below its limit of 15, which an assertion checks. No tick waits for a scrub row, because
a tick that waited for one behind a commit's pause would deadlock.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``trip_*``
     - ports
     - as in the interface
   * - ``trip_event_valid``, ``trip_event_data``, ``disable_valid``, ``disable_maker``
     - in
     - from protection
   * - ``trip_queue_full``
     - out
     - registered: two or more events wait in the queue
   * - ``tick_now``
     - in
     - from protection, carried in each row operation for the scrub's age test
   * - ``walk_op`` (walk_op_t), ``walk_ack``
     - out, in
     - row operation to every bank, and one acknowledge pulse from each bank
   * - ``delete_held``
     - in
     - registered at the hub: a bank holds a delete for egress
   * - ``sweep_pause``
     - in
     - from the scheduler: start no sweep or scrub row
   * - ``sweep_quiet``
     - out
     - no row in progress and no delete held, initialization done
   * - ``scrub_request``
     - in
     - one scrub row, pulsed after a tick walk
   * - ``sweep_covered``
     - out
     - makers in the sweep set, and a tripping maker from its trip event
   * - ``init_done``
     - out
     - initialization walk finished

``commit_scheduler``
~~~~~~~~~~~~~~~~~~~~

The scheduler alternates executions and commits and orders ticks, configurations and mass
quotes in stream order.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - work
   * - execute
     - Requests issue. A waiting packet leaves this mode when the port buffer is empty or
       after 32 cycles of service. An enabling whose maker a sweep covers stays here, so
       executions and ticks go on while it waits at the head.
   * - drain
     - ``port_close`` is high. Once the port buffer is empty, ``issue_hold`` rises, and for
       a mass quote ``sweep_pause`` rises with it.
   * - settle
     - One cycle passes for an issue or a row started at that edge.
   * - wait
     - A mass quote waits for ``pipe_decided`` and ``sweep_quiet``, then commits or is
       dropped with reason 5 or 6. A configuration waits for ``pipe_empty`` and, with
       enable set, three cycles more. It then goes back to execute if its enabling is
       covered by a sweep, and is otherwise offered to protection.
   * - commit
     - The message's entries and records are sent, a second message may be chained, and
       the tail follows.
   * - drop
     - One reject record is sent and the staging buffer is released.
   * - configuration, configuration record
     - ``cfg_valid`` is held until ``cfg_done``. One kind 4 record follows, and it must
       leave the pins before issue resumes. ``sweep_pause`` is high from ``cfg_done`` until
       egress has taken the record, so the deletes of a disabling configuration's sweep
       follow it.
   * - tick drain, tick walk
     - ``port_close`` is high. Requests accepted up to the tick issue and the pipeline
       empties. ``tick_start`` is then raised and held until ``tick_done``, after which the
       scheduler pulses ``scrub_request``. The port opens when no further tick waits.

Ticks are counted while they wait, in ten bits, because issue can be held for any number of
tick intervals (by ``trip_ready`` or by a commit that waits for ``book_tready``). Each gets
its walk in turn, with the port closed from the first tick until the last walk ends. Past
1023 waiting ticks the count drops by 512, which keeps at least 16 walks, so every bucket
leaves the window, and keeps the tick number modulo 512. A tick that comes during a drain
or a wait takes precedence, and the packet is taken up again afterwards. A tick during a
commit, or while a configuration is applied, waits for it to finish. The port closes in the
cycle after the tick in every case.

A commit starts on ``pipe_decided``. The last execution's write-back lands at the next edge,
before any commit operation reaches a bank.

Staging is read as soon as a mass quote reaches the head, two entries a cycle, and the
reciprocals of the four sizes follow one cycle later. The entries land in a window of 16
places, and an age matrix keeps their entry order. An entry is eligible when its bank has
a credit and no older unsent entry goes to the same bank. The two oldest eligible entries
are picked each cycle and reach quote ports A and B one cycle later, the older one on
port A. Entries therefore leave out of entry order across banks, while each bank gets its
entries in entry order. Each bank has a FIFO of two commit operations, so the scheduler
keeps two credits per bank and counts each ``commit_done`` pulse in the cycle it arrives.

Book records do not pass through the window. Each staging read also writes one beat of two
update records to a record store of six beats, and records leave from there in entry
order, one packet per message.

A second validated mass quote is chained into a commit that is still sending when its
maker is enabled and not tripped and no tick waits. Its entries follow the first one's
into the window, and its records form their own packet behind the first one's. At most two
messages commit back to back.

Once every entry has been sent, every record has left the record store for egress, the
first record of each packet has left the pins, and either a second message has been chained or none waits,
the commit enters its tail. ``issue_hold`` falls and ``bank_busy`` marks the banks that have
not yet returned both credits. A request to any other bank reads its slot after the
message's writes to that bank. The last operation, picked at edge E, is written by edge
E+6, and a request released by the tail issues at E+3 at the earliest and is granted at
E+7, so every grant still follows the message's last slot write. The commit ends when every
credit is home.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``tick``
     - in
     - the port
   * - ``message_valid``, ``message`` (message_t), ``message_taken``
     - in, in, out
     - validated packet from ingress, in stream order
   * - ``buffer_free``
     - out
     - pulse per buffer, staging buffer released
   * - ``stage_read_*``
     - out, in
     - one read of two entries a cycle from message staging
   * - ``port_a``, ``port_b`` (commit_op_t)
     - out
     - commit operations, port A with the older entry
   * - ``commit_done``
     - in
     - one pulse for each bank, one FIFO entry written in that bank
   * - ``record_valid``, ``record_pair``, ``record_last``, ``record_ready``
     - out, out, out, in
     - book records to egress, two per beat, the last beat of each packet marked
   * - ``record_sent``
     - in
     - from egress: the first beat of a packet has left the pins
   * - ``issue_hold``, ``bank_busy``, ``port_close``
     - out
     - to the execution pipeline
   * - ``port_empty``, ``pipe_empty``, ``pipe_decided``
     - in
     - from the execution pipeline
   * - ``tick_start``, ``tick_done``, ``cfg_*``, ``maker_enabled``, ``maker_tripped``
     - out, in
     - with protection
   * - ``sweep_pause``, ``scrub_request``
     - out
     - to the trip sequencer
   * - ``sweep_quiet``, ``sweep_covered``
     - in
     - from the trip sequencer

``quote_ingress`` and ``message_stage``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ingress registers the stream at the pins in a buffer of two beats, parses and validates
each packet, writes the entries of a mass quote in their staged form to one of two staging
buffers, and queues the validated packet (up to four) for the scheduler. Reasons 1 to 4 are
decided here. Rejects go to egress through one reject register. Ingress takes no header
while the reject register or the packet queue is full, nor the header of a mass quote while
both staging buffers are in use. ``message_stage`` holds the two 64x64 macros: even entries
in one, odd entries in the other, word {buffer, entry/2}.

``bank_crossbar`` and ``slot_bank``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar registers quote ports A and B and the row operation at the hub, drives them
to every bank slice, and registers ``commit_done``, ``walk_ack`` and ``delete_held`` (a bank
holds a delete) on their way back. It
returns the read data of the bank read at the last edge, selected by a register in the hub
(``read_bank``). Each bank has its own delete channel to egress (``delete_valid``,
``delete_row``, ``delete_maker``, ``delete_ready``).

A bank slice holds one 256x128 macro. Execution reads and write-backs go to the macro in
the cycle in which they arrive and never meet, because issue keeps them apart. The
remaining cycles serve, in this order: a held merge write, the write of the operation in
progress, a commit FIFO entry, and the walk's row when the FIFO is empty. Commits and walk
rows are read-merge-writes of two accesses, and ``clear`` writes zero without reading.

The commit FIFO takes port A's operation first when both ports carry one for the bank, so
a later entry of a message never lands ahead of an earlier one. The scheduler never sends
two operations to one bank in one cycle, so this rule is a second guard.

A commit keeps the slot's record (``stamp``, ``stamp_valid``) when the maker is unchanged
and the slot was valid or held a record, and clears it otherwise. A walk row writes zero
to a slot whose maker is in ``sweep_mask``, offering a delete record when the slot was
valid, and otherwise clears a record older than the window. A row that finds nothing to
change writes nothing. When an execution's write-back hits the row of the operation in
progress between its read and its write, the operation starts again from its read, so the
merge is applied to the written data.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``exec_read``, ``exec_write``, ``read_data``
     - in, in, out
     - execution read and write-back, with read data in the cycle after the read edge
   * - ``commit_a``, ``commit_b`` (commit_op_t)
     - in
     - from the hub registers of quote ports A and B
   * - ``commit_done``
     - out
     - registered pulse: one FIFO entry written
   * - ``walk_op`` (walk_op_t), ``walk_ack``
     - in, out
     - row operation, and a registered acknowledge once the row is written
   * - ``delete_valid``, ``delete_row``, ``delete_maker``, ``delete_ready``
     - out, out, out, in
     - one delete record a row, with its row, held until egress takes it

``book_egress``
~~~~~~~~~~~~~~~

Egress holds one delete per bank in a register beside it and sends deletes two to a beat,
taking the lowest-numbered banks first. It chooses the source of each beat in this order:
the rest of an open commit packet, then deletes, then a new packet from the scheduler (a
commit, a reject with reason 5 or 6, or a configuration record), then a reject from
ingress. A commit packet is therefore never split,
and deletes go ahead of a new commit, which starts only once every earlier delete has
reached egress. Beats wait in a queue of four.

The queue feeds two output registers behind a 2:1 multiplexer at the pins. ``book_tready``
is registered at its pin, so a beat's departure is known one cycle after the edge at which
it left. The multiplexer then shows the other register, and a register is refilled only
once it is known to be free. The stream thus sustains one beat a cycle, and ``book_tvalid``
and the data stay unchanged until their transfer. ``record_sent`` pulses when the first beat
of a packet has left. ``rst_port`` clears the output registers, ``book_tlast`` included.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``book_*``
     - ports
     - as in the interface
   * - ``record_valid``, ``record_pair``, ``record_last``, ``record_ready``, ``record_sent``
     - in, in, in, out, out
     - from the scheduler
   * - ``reject_valid``, ``reject_record``, ``reject_ready``
     - in, in, out
     - from ingress
   * - ``delete_valid``, ``delete_row``, ``delete_maker``, ``delete_ready``
     - in, in, in, out
     - one channel per bank

``reset_sync``
~~~~~~~~~~~~~~

Two flip-flops without asynchronous clear sample ``rst_n``, so both of its edges are
synchronized. ``rst_port`` is the inverted output of the second stage, and ``rst`` is
``rst_port`` registered once more. The two synchronizer flip-flops stay out of the scan
chains. ``ready_enable`` at the top level is the conjunction of the two ``init_done``
outputs.
