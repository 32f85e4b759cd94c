Pelmo-MMP interface
===================

Pelmo-MMP holds the live quotes of up to 64 market makers in 4,096 quote slots and
checks every execution against the slot and against the maker's protection limits.
Quotes and configuration arrive on one AXI4-Stream from the gateway router. The order
book sends execution requests and receives a grant or refusal for each, and it receives
every change of a slot on the book-update stream, except the clearing of every slot at a
reset (see Reset). Trip events go to the gateway.

Every data port is registered next to its pin. The book-update stream's outputs come from
two such registers through a 2:1 select driven by a flip-flop, so that ``book_tready`` can
be registered at its pin too. Every ready output comes from a flip-flop. All ports are
synchronous to ``clk``.

Where earlier releases differ from this chapter, Pelmo-MMP releases gives the differences.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - ``clk``
     - 1
     - in
     - core clock, 941 ps
   * - ``rst_n``
     - 1
     - in
     - reset, active low, asynchronous to ``clk`` (see Reset)
   * - ``tick``
     - 1
     - in
     - window tick, a one-cycle pulse synchronous to ``clk``
   * - ``quote_tvalid``, ``quote_tdata``, ``quote_tlast``
     - 1, 256, 1
     - in
     - quote and configuration stream
   * - ``quote_tready``
     - 1
     - out
     - quote stream ready
   * - ``exec_req_valid``, ``exec_req_data``
     - 1, 64
     - in
     - execution request
   * - ``exec_req_ready``
     - 1
     - out
     - execution request ready
   * - ``exec_grant_valid``, ``exec_grant_data``
     - 1, 32
     - out
     - grant or refusal, one for every accepted request, no ready
   * - ``book_tvalid``, ``book_tdata``, ``book_tlast``
     - 1, 256, 1
     - out
     - book-update stream
   * - ``book_tready``
     - 1
     - in
     - book-update stream ready
   * - ``trip_valid``, ``trip_data``
     - 1, 64
     - out
     - trip event
   * - ``trip_ready``
     - 1
     - in
     - trip event ready
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 16, 16
     - in, out
     - scan chains

A transfer on a valid/ready interface happens at a rising edge of ``clk`` where both are
high. Once a valid output is high it stays high, with its data unchanged, until the
transfer, except at a reset.

Quote slots
-----------

A slot number has 12 bits: the bank in bits [3:0] and the row in bits [11:4]. The block
is built with ``NUM_BANKS`` banks (16 unless stated), so a slot whose bank field is
``NUM_BANKS`` or more does not exist. A slot is empty, or it belongs to one maker and
holds for each side (bid and ask) a price, the quoted size and the remaining size.
A side whose quoted size is 0 is absent. A side whose remaining size has reached 0 stays
present.

Quote stream
------------

A packet on the quote stream is a mass quote or a configuration packet. Its first beat
is the header. The header's fields are the same for both types.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - [7:0]
     - type: 1 mass quote, 2 configuration
   * - [13:8]
     - maker
   * - [15:14]
     - reserved, zero
   * - [23:16]
     - entry count, 1 to 64 (mass quote); zero (configuration)
   * - [55:24]
     - message identifier, returned in the book records
   * - [255:56]
     - mass quote: reserved, zero; configuration: see below

A mass quote with entry count N is followed by ceil(N/2) entry beats, and ``quote_tlast``
is high on the last of them and on no other beat. Entry 2i lies in bits [127:0] of entry
beat i and entry 2i+1 in bits [255:128]. When N is odd the upper lane of the last beat is
reserved and must be zero.

.. list-table:: Entry lane
   :header-rows: 1

   * - bits
     - field
   * - [11:0]
     - slot
   * - [15:12]
     - reserved, zero
   * - [31:16]
     - bid price
   * - [41:32]
     - bid size, 0 to 1023
   * - [47:42]
     - reserved, zero
   * - [63:48]
     - ask price
   * - [73:64]
     - ask size, 0 to 1023
   * - [127:74]
     - reserved, zero

An entry replaces both sides of its slot and makes the maker its owner. An entry with both
sizes zero empties the slot. Where two entries of one message name the same slot, the later
one wins.

A configuration packet is one beat, with ``quote_tlast`` high.

.. list-table:: Configuration fields (header beat, type 2)
   :header-rows: 1

   * - bits
     - field
   * - [56]
     - enable
   * - [63:57]
     - reserved, zero
   * - [83:64]
     - contracts limit, 0 to 2^20-1
   * - [95:84]
     - reserved, zero
   * - [115:96]
     - percentage limit, in 1/2048 of a quoted size, 0 to 2^20-1
   * - [127:116]
     - reserved, zero
   * - [136:128]
     - series limit, 0 to 511
   * - [255:137]
     - reserved, zero

Validation
~~~~~~~~~~

A packet is checked whole before it has any effect. A packet that fails is dropped whole,
and one reject record (kind 3) goes out on the book-update stream with the first reason
of this list that applies:

.. list-table:: Reject reasons
   :header-rows: 1

   * - code
     - reason
   * - 1
     - unknown type
   * - 2
     - framing: entry count outside 1 to 64 on a mass quote or nonzero on a configuration,
       or ``quote_tlast`` on a beat other than the last
   * - 3
     - a reserved bit is set, in the header or in any entry lane
   * - 4
     - a slot's bank field is ``NUM_BANKS`` or more
   * - 5
     - mass quote from a maker that is not enabled
   * - 6
     - mass quote from a maker that has tripped

When ``quote_tlast`` comes early, the packet ends there. When it is missing on the last
beat, beats are discarded up to and including the next beat with ``quote_tlast``. A packet
of unknown type ends at its first beat with ``quote_tlast``.

Reasons 1 to 4 are decided as the packet arrives. A reject record for one of them leaves
once the reason is known, possibly before the packet's last beat, and may pass the records
of earlier packets that still wait to commit. Reasons 5 and 6 are decided when the message
reaches its turn in stream order, just before it commits, so a configuration ahead of it
in the stream has taken effect.

Mass quote
~~~~~~~~~~

A valid mass quote commits atomically. Its book records (kind 1, one for each entry in
entry order) form one packet on the book-update stream. No execution is granted between
its first and last slot write, so every execution is ordered either before or after the
whole message. An execution whose grant leaves before the message's first record is
ordered before it, and every other is ordered after it.

When a slot's owner is unchanged by the entry, the slot keeps the record of its latest
execution (see Protection). When the owner changes, that record is cleared.

Configuration
~~~~~~~~~~~~~

A valid configuration packet is applied in stream order with the mass quotes around it,
and a book record of kind 4 marks the point at which it takes effect. When it disables a
maker, the delete records of the sweep follow its kind 4 record on the book-update stream.

.. list-table::
   :header-rows: 1

   * - maker state before
     - enable = 1
     - enable = 0
   * - disabled, or tripped
     - enabling: waits until no sweep covers the maker, then clears its counters,
       snapshots and series counts, writes the limits, clears the trip flag and enables it
     - writes the limits; the maker stays as it is
   * - enabled and not tripped
     - writes the limits; counters and the window are kept
     - writes the limits, disables the maker and sweeps all its slots

A configuration with enable 0 leaves a tripped maker tripped. Its executions are refused
with status 5, and its mass quotes are rejected with reason 6, until a configuration enables
it.

No execution is granted while a configuration is applied. Mass quotes behind a
configuration in the stream wait for it, including its wait for a sweep. An enabling that
waits for a sweep does not hold issue. Requests go on issuing and being granted while the
walk runs, and only the application that follows the walk holds issue.

Execution request and grant
---------------------------

.. list-table:: Execution request (``exec_req_data``)
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - tag, returned in the grant
   * - [21:16]
     - maker
   * - [33:22]
     - slot
   * - [34]
     - side: 0 bid, 1 ask
   * - [50:35]
     - price
   * - [60:51]
     - quantity
   * - [63:61]
     - reserved, ignored

Every accepted request gets exactly one grant or refusal, and grants leave in request
order. When issue is not held (see Latency), the grant is on the port in cycle k+6 for a
request accepted in cycle k, whatever the bank.

.. list-table:: Grant (``exec_grant_data``)
   :header-rows: 1

   * - bits
     - field
   * - [15:0]
     - tag
   * - [18:16]
     - status
   * - [19]
     - trip: this granted execution has tripped its maker
   * - [29:20]
     - granted quantity, the request's quantity if granted, else 0
   * - [31:30]
     - zero

The status is the first of these that applies:

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 5
     - refused, tripped: the maker's trip flag is set
   * - 1
     - refused: the maker is not enabled, and its trip flag is clear
   * - 2
     - refused, stale: the slot does not exist, is empty, belongs to another maker, or the
       named side is absent
   * - 3
     - refused, price: the request's price differs from the side's price
   * - 4
     - refused, quantity: the quantity is 0 or more than the side's remaining size
   * - 0
     - granted

A granted execution subtracts its quantity from the side's remaining size. The slot keeps
its owner and stays valid when the remaining size reaches 0. No book record is sent for an
execution.

Protection
----------

Each maker has three totals over a sliding window of 16 buckets, the current bucket and
the 15 before it. A tick closes the current bucket and opens the next, so the oldest
bucket leaves the window.

- Contracts: the sum of the granted quantities.
- Percentage: the sum over executions of floor(quantity x R(quoted size) / 16), where R is
  the reciprocal below, in units of 1/2048 of the quoted size of the executed side.
- Series: the number of distinct slots of the maker with a granted execution in the window.

A series counts once, in the bucket of its latest execution. Each slot keeps the tick
number (9 bits) of its latest granted execution and a valid bit. An execution on a slot
whose recorded tick lies in the window moves its count to the current bucket. An execution
on a slot with no valid record, or with one older than the window, adds a series. A slot
that another maker has owned since the maker's last execution on it counts as a new series.
Records older than the window are cleared by a background scrub, which visits one row of
every bank at each tick, so every record is cleared within 256 ticks of leaving the window,
well before the 9-bit tick number wraps.

The reciprocal of a quoted size s (1 to 1023) is computed from its seven leading bits,
which rounds it up. Let e be the position of the leading one of s (0 to 9), m be s shifted
so that its leading one is bit 6 (low bits dropped when e > 6), and T(m) = floor(2^21 / m).
Then R(s) = floor(T(m) / 2^e). An execution of the whole quoted size adds about 2048.

A granted execution whose new totals exceed any of its maker's limits trips the maker: its
grant has status 0 and the trip bit, the maker's trip flag is set, a trip event is queued,
and all its slots are swept. Every later execution of that maker is refused with status 5,
including the one in the next cycle, until an enabling clears the flag. A total equal to
its limit does not trip.

A tick in cycle t applies to every request accepted after cycle t. Requests accepted in
or before cycle t count in the bucket before the tick. ``exec_req_ready`` is low from cycle
t+1 until the tick's walk ends. With no other tick waiting, and with issue held neither by
the trip event queue (``trip_ready``) nor by a commit that waits for ``book_tready``, the
walk ends at most 400 cycles after cycle t. Ticks must be at least 2,048 cycles apart.

Ticks that come while issue is held, by ``trip_ready`` low with two trip events waiting or
by a commit that waits for ``book_tready``, are counted, and none is lost. Their walks run
one after the other, each after the requests accepted before its tick have issued.
``exec_req_ready`` stays low from the cycle after the first of these ticks until the last
walk ends. The tick number counts every tick, modulo 512.

Sweep
~~~~~

A sweep walks all rows and deletes every slot of each maker being swept, in all banks.
A maker that trips or is disabled while a walk is under way joins it, and the walk goes
round until it has covered every row for every maker that joined. A delete record (kind 2)
goes out on the book-update stream for every valid slot deleted. A sweep pauses while a
mass quote commits. A row takes at most 8 cycles when it holds no delete. Its deletes
leave on the book-update stream at two records a beat, so a row whose 16 slots are all
deleted holds the walk for 8 more beats. A full walk of 256 rows at 16 cycles a row
therefore ends within 4,200 cycles of the last join, plus its pauses for commits,
executions and ``book_tready``.

Trip event
~~~~~~~~~~

.. list-table:: Trip event (``trip_data``)
   :header-rows: 1

   * - bits
     - field
   * - [5:0]
     - maker
   * - [7:6]
     - zero
   * - [10:8]
     - cause: bit 8 contracts, bit 9 percentage, bit 10 series
   * - [15:11]
     - zero
   * - [31:16]
     - tag of the tripping execution
   * - [40:32]
     - tick number at the trip
   * - [63:41]
     - zero

Trip events leave in the order of the trips. With no earlier event waiting, a trip event
is offered three cycles after the grant that carries the trip bit: a grant presented in
cycle t gives an event presented from cycle t+3. While the gateway holds ``trip_ready`` low,
issue holds once two events wait behind the one offered at the port. The queue holds
eight, enough for the executions already past issue.

Book-update stream
------------------

Each beat carries two 128-bit records: record 0 in bits [127:0] and record 1 in bits
[255:128]. Record 1 may be empty (kind 0); record 0 never is.

.. list-table:: Book record
   :header-rows: 1

   * - bits
     - field
   * - [2:0]
     - kind: 0 empty, 1 quote update, 2 delete, 3 reject, 4 configuration applied
   * - [3]
     - zero
   * - [7:4]
     - reject reason (kind 3), else zero
   * - [13:8]
     - maker
   * - [15:14]
     - zero
   * - [27:16]
     - slot (kinds 1 and 2), else zero
   * - [31:28]
     - zero
   * - [63:32]
     - message identifier (kinds 1, 3 and 4), else zero
   * - [79:64]
     - bid price (kind 1), else zero
   * - [89:80]
     - bid size (kind 1), else zero
   * - [95:90]
     - zero
   * - [111:96]
     - ask price (kind 1), else zero
   * - [121:112]
     - ask size (kind 1), else zero
   * - [127:122]
     - zero

A mass quote's update records are one packet, with ``book_tlast`` on its last beat. Every
other beat is a packet of its own, with ``book_tlast`` high. Delete records go two to a
beat when two are waiting. Two records share a beat only when both are update records of
one message or both are deletes. A reject or configuration record goes alone, in record 0.
The records of one slot leave in the order in which the slot was written.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two entries of one message on one slot
     - the later entry wins; both update records leave, in entry order
   * - a commit and an execution
     - never interleaved; the execution is ordered by its grant against the message's
       first book record
   * - two executions on one slot
     - request order; the later reads the slot after the earlier's write-back
   * - two executions of one maker
     - request order; the later sees the earlier's totals and trip, even in the next cycle
   * - two executions on one bank
     - request order, no stall beyond the one below
   * - a write-back and a read of one bank in the same cycle
     - the read is held for one cycle at issue
   * - a sweep and a commit
     - the sweep pauses during the commit; the commit starts after every delete already
       made has entered the book-update queue, so one slot's records keep their order
   * - a sweep and the tripping execution's write-back
     - the walk covers the maker only after that write-back
   * - re-enabling and a sweep of that maker
     - enabling waits for the walk to finish
   * - a configuration and mass quotes
     - stream order
   * - a tick and executions in flight
     - requests accepted up to the tick's cycle count in the old bucket
   * - a trip and a validated message of that maker
     - the message is dropped at commit with reason 6
   * - the scrub and an execution on one slot
     - the execution's write-back keeps its new record

Latency and rate
----------------

An uncontended request is granted in 6 cycles. Issue is held while a mass quote or a
configuration is applied, during a tick, for one cycle where a read would meet a
write-back in its bank, while an earlier execution on the same slot is still in the
pipeline, while nine or more series moves wait to be applied to the window snapshots, and
while the trip event queue is full. Up to two waiting mass quotes commit
back to back. Waiting requests are then served until the request port is idle for a
cycle, or for 32 cycles at most, before the next message.

Once ``exec_req_ready`` has fallen for the drain ahead of a commit, the request port
accepts exactly two requests until issue resumes in the commit's tail, and these wait in
its buffer. With a request offered in every cycle, ``book_tready`` high and a message
waiting, at least 32 and at most 41 grants leave between the last record of one message
packet and the first record of the next, unless the two messages are chained, in which
case no grant leaves between their packets.

The upper figure follows from the scheduler (Pelmo-MMP units, section
``commit_scheduler``). The tail releases issue at edge E+2, where E is the edge at which
the commit's last operation is picked, and the commit ends once the last bank's credits
are home, by edge E+8. The two held requests issue first, so the port takes at most five
more requests in the tail. Execute mode then lasts 33 cycles, as the service count runs
from 0 to 32, and the port takes a request in each of them and in the first cycle of the
drain, because ``exec_req_ready`` is registered. Every request accepted up to the drain
is granted before the next message's first record, which gives 2 + 5 + 34 = 41.

With ``book_tready`` and ``trip_ready`` high, no tick in progress and no enabling being
applied, every request is granted within 200 cycles of its acceptance, plus the bank
excess of each mass quote that commits after the acceptance or is committing at it. A
commit sends two entries a cycle, and one bank takes an entry every 3 cycles. A message
that puts m of its n entries on one bank, and no more on any other, therefore has a bank
excess of 3m - ceil(n/2) cycles where that is positive, and 0 otherwise. Messages on
random slots have little or none. An enabling that still waits for a sweep is not being
applied, so requests accepted during that wait are granted within the same bound.

At 16 banks the sustained rate is at least 1.2 quote entries per cycle over 64-entry
messages on random slots from 64 makers, with one granted execution every four cycles.
A 12-bank build sustains at least 1.18 entries per cycle on the same workload.

Reset
-----

``rst_n`` is synchronized to ``clk`` on both edges, so it can be asserted and released at
any time. Every ready and valid output falls at one rising edge, the third or fourth after
``rst_n`` falls (the fourth when the first sample is metastable), and the rest of the logic
resets one cycle later. ``rst_n`` must stay low for at least 8 cycles.

A reset drops every accepted request whose grant has not been transferred, every quote
packet that has not committed, and every book record, trip event and grant not yet
transferred. After ``rst_n`` rises, an initialization walk clears every slot, counter,
snapshot and limit. Every maker starts disabled with its trip flag clear, and the tick
number at 0. Without a tick, the ready outputs rise together when the walk ends, at the
265th rising edge of ``clk`` after ``rst_n`` rises (the 266th when the first sample of the
rise is metastable), and a transfer in the first cycle after that is served normally.

A tick while ``rst_n`` is low, or at the first three rising edges after ``rst_n`` rises, is
ignored. A tick after that and before the readys rise is counted, and its walk runs when
the initialization walk ends. ``quote_tready`` then rises at the 265th rising edge as
usual, and ``exec_req_ready`` when the tick's walk ends, at most 137 cycles later (at the
393rd rising edge for a tick up to the 256th).

Ingress takes the first beat after the readys rise as a header, and the initialization walk
clears the slots without delete records. The gateway and the book cannot tell a reset of
the block from a long tick walk. The chip must therefore reset the gateway's quote stream
and the book's copy of the block's slots together with the block, or tell them of the
reset, so that the first beat after the readys rise is a header and the book holds no
quote of the block.

Scan
----

With ``scan_en`` high, the 16 chains shift from ``scan_in[i]`` to ``scan_out[i]`` at 100 MHz.
Chain flip-flops hold inverted values, since the scan cells have only an inverting output.
In functional mode ``scan_en`` is 0 and ``scan_out`` carries no function.
