Pelmo-MMP units
===============

This chapter fixes the units of ``pelmo_mmp``, the signals between them and the cycle in
which each signal is valid. Types and field layouts are those of ``pelmo_pkg``. Every
unit takes ``clk``, ``rst`` (synchronous, active high, the core reset) and, where it drives
a port, ``rst_port`` (synchronous, active high, asserted one cycle ahead of ``rst``, which
clears ready and valid outputs only). Units with clock gates also take ``scan_en``.

Execution pipeline
------------------

Edges are numbered from the issue edge I, at which a request enters the issue register.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - I-1
     - port
     - request captured at the pins (skid buffer of two, ready from a flip-flop)
   * - I
     - issue
     - hazard checks passed, request in the issue register; bank read, counter, limit and
       snapshot reads are presented in cycle I
   * - I+1
     - bank
     - slot macro, counter, limit and snapshot macros capture their read addresses
   * - I+2
     - return
     - slot read data, muxed in the crossbar, captured at the hub
   * - I+3
     - check 1
     - slot check, quantity times reciprocal, series action; counters, limits and snapshot
       data registered beside them
   * - I+4
     - check 2, grant
     - totals, limit compare, trip; grant register at the pins and totals register
   * - I+5
     - write-back
     - slot write-back (granted only) and counter write captured by their macros

Issue holds a request for one cycle when an execution to the same bank issued at I-4
(its write-back would meet this read), and while an execution to the same slot issued
at I-1 to I-4 is in flight.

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
   * - ``port_close``
     - in
     - from the scheduler: accept no new request (ready low); issue continues
   * - ``ready_enable``
     - in
     - initialization walks done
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
     - no execution between issue and I+5, write-back included
   * - ``bank_read`` (exec_read_t)
     - out
     - cycle I
   * - ``bank_rdata`` (slot_t)
     - in
     - cycle I+1, combinational from the crossbar
   * - ``bank_write`` (exec_write_t)
     - out
     - cycle I+4, granted executions only
   * - ``prot_issue_valid``, ``prot_issue_maker``
     - out
     - cycle I: protection presents its read addresses from these
   * - ``tick_now``
     - in
     - from protection, 9 bits
   * - ``check_valid``, ``check_maker``, ``check_slot_ok``, ``check_qty``,
       ``check_pct``, ``check_series``, ``check_old_bucket``, ``check_tag``
     - out
     - cycle I+4, from the check 1 register: slot check passed, quantity, percentage
       increment (22 bits), series action and the bucket of the slot's record
   * - ``prot_refuse``, ``prot_trip``
     - in
     - cycle I+4, combinational from protection: refuse with status 1; trip

``protection``
~~~~~~~~~~~~~~

Owns the counter, limit and four snapshot macros, the enable and trip flags, the tick
number, the decrement queue, the tick walk and configuration. It forwards the totals of
the youngest older execution of the same maker still ahead of its counter write, and
compares in cycle I+4. It sets the trip flag at edge I+4, so the next execution's check
sees it, and writes the counter at I+5. Forwarding may be split over check 1 (results
already registered) and check 2 (the result registered at the edge before).

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``maker_enabled``, ``maker_tripped``
     - out
     - 64 bits each, from flip-flops
   * - ``tick_now``
     - out
     - tick number; the current bucket is bits [3:0]
   * - ``decrement_full``
     - out
     - the queue of series moves cannot take the executions in flight
   * - ``tick_start``, ``tick_done``
     - in, out
     - walk at a tick: close the current bucket, open the next; the pipeline is empty
   * - ``cfg_valid``, ``cfg_maker``, ``cfg_enable``, ``cfg_limits``, ``cfg_done``
     - in, out
     - apply a configuration; ``cfg_done`` pulses when applied
   * - ``sweep_covered``
     - in
     - 64 bits from the trip sequencer: makers that a walk covers
   * - ``trip_event_valid``, ``trip_event_data``
     - out
     - registered at I+5: a trip, with the 64-bit event
   * - ``disable_valid``, ``disable_maker``
     - out
     - a configuration has disabled a maker: sweep it
   * - ``init_done``
     - out
     - own initialization walk finished

``trip_sequencer``
~~~~~~~~~~~~~~~~~~

Queues trip events (four entries) and drives the trip port. Keeps the sweep set and walks
rows with ``walk_op_t`` broadcasts, one row at a time, each bank acknowledging once it has
done the row and its delete record has been taken. Also runs the initialization walk
(``clear`` set) and one scrub row at each tick. A trip adds the maker to the sweep set
two cycles after ``trip_event_valid``, after its write-back.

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
     - fewer than two free entries
   * - ``walk_op`` (walk_op_t), ``walk_ack``
     - out, in
     - row operation to every bank; 16 acknowledge pulses
   * - ``sweep_pause``, ``sweep_quiet``
     - in, out
     - from the scheduler: start no row; no row in progress and no delete waiting
   * - ``scrub_request``
     - in
     - one scrub row, at a tick
   * - ``sweep_covered``
     - out
     - makers in the sweep set
   * - ``init_done``
     - out
     - initialization walk finished

``commit_scheduler``
~~~~~~~~~~~~~~~~~~~~

Alternates executions and commits and orders ticks, configurations and mass quotes. A
validated message commits when executions have been served for the bound of the
interface, the port buffer is drained into the pipeline, the pipeline is empty, sweeps
are quiet and paused, and the maker is still enabled and not tripped. It then reads two
entries a cycle from staging, computes reciprocals, sends even entries on quote port A
and odd entries on quote port B in entry order, and sends their book records. Each
bank has a FIFO of two commit operations, so the scheduler keeps two credits per bank
and gets one back with each ``commit_done`` pulse.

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
     - two reads a cycle from message staging
   * - ``port_a``, ``port_b`` (commit_op_t)
     - out
     - commit operations
   * - ``commit_done``
     - in
     - 16 pulses, one FIFO entry freed in that bank
   * - ``record_valid``, ``record_pair``, ``record_last``, ``record_ready``
     - out, out, out, in
     - book records to egress: two per beat, the last beat of a commit marked
   * - ``issue_hold``, ``port_close``, ``port_empty``, ``pipe_empty``
     - out, out, in, in
     - with the execution pipeline
   * - ``tick_start``, ``tick_done``, ``cfg_*``, ``maker_enabled``, ``maker_tripped``
     - with protection
     -
   * - ``sweep_pause``, ``sweep_quiet``, ``scrub_request``
     - with the trip sequencer
     -

``quote_ingress`` and ``message_stage``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ingress registers the stream at the pins, parses and validates each packet, writes
entries in their staged form to one of two staging buffers, and hands the packet to the
scheduler. Rejects go to egress directly. ``message_stage`` holds the two 64x64 macros:
even entries in one, odd entries in the other, word {buffer, entry/2}. Ingress takes no
beat while both buffers are full.

``bank_crossbar`` and ``slot_bank``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar decodes the bank of every operation and drives the spine to each bank slice,
and returns the read data of the bank read at the last edge. A bank slice holds one
256x128 macro. Execution reads and write-backs go to the macro in the cycle that they
arrive and never meet (issue ensures it). Other operations take the free cycles, each a
read-merge-write over two accesses, and in this order: a pending write, commit FIFO
entries, the walk's row. A commit keeps the slot's record (``stamp``, ``stamp_valid``)
when the maker is unchanged and clears it otherwise. A walk row deletes a slot whose
maker is in ``sweep_mask`` (writes zero and, for a valid slot, offers a delete record),
else clears a record older than the window; ``clear`` writes zero without reading.
