Pelmo-MMP design review
=======================

The plan of Pelmo-MMP was reviewed before design work against the statement of work. The
reviewers worked concrete cases through it and reported only faults that they could show.
Rows O, L and B come from the first review and cover ordinary operation, limits and mode
changes, and budgets. Rows R come from a second review of the plan after those fixes. Each
fix now stands in the specification, Pelmo-MMP interface or Pelmo-MMP units.

The covering runs are those of the top-level testbench, selected by ``+test=``, and the
project's own checks. None of them has been run against this table yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Executions arrive every four cycles, so one is always between issue and write-back.
       A commit that waits for an empty pipeline never starts, staging fills and the quote
       rate falls to zero.
     - high
     - With a validated message waiting, issue takes no new request once the request port
       has been idle for a cycle, or after 32 cycles of service. The pipeline drains and up
       to two waiting messages commit back to back, so executions and commits alternate,
       and every request is granted within 200 cycles.
     - ``+test=workload``, with an assertion on the 200-cycle bound
   * - O2
     - Two executions on one bank issue four cycles apart. The first one's write-back and
       the second one's read reach the single-port macro at the same edge, and one access
       is lost.
     - high
     - Issue holds the later request for one cycle when an execution to the same bank
       issued four cycles before it.
     - ``+test=meeting`` with executions four cycles apart on one bank, ``+test=workload``
   * - O3
     - A maker executes on a slot and then quotes it again. The macro has no write mask, so
       the commit overwrites the slot's execution record and the series is counted twice
       or never.
     - high
     - A bank slice commits by read-merge-write over two accesses and keeps the slot's
       record while the owner is unchanged. A change of owner clears it.
     - ``+test=protection``, one series quoted again and hit four times in the window at a
       series limit of 3, no trip
   * - O4
     - Series limit 3. Series A, B and C trade at ticks t and t+10, and D at t+16.
       Counting a series once per 16 ticks from its last counted trade shows one series
       where four traded, and the maker does not trip.
     - high
     - A series counts once, in the bucket of its latest execution. A new execution moves
       the count to the current bucket, and a bucket's count leaves the window with it.
     - ``+test=protection`` with this sequence, trip at D
   * - O5
     - An execution issued before a tick writes its counters after the tick's walk has read
       them, so it counts in the next bucket and stays in the window one tick too long.
     - medium
     - A tick in cycle t applies to requests accepted after t. Earlier requests count in
       the old bucket, and the tick's walk starts only when the pipeline is empty.
     - ``+test=protection``, a tick in the cycle after an acceptance, window totals
       checked 16 ticks later
   * - L1
     - A maker's message is validated, then one of its executions trips it before the
       commit. A commit that checks only the enable writes slots that the sweep has already
       passed, and quotes of a tripped maker survive.
     - high
     - The enable and the trip flag are checked again when the commit starts. A message
       from a maker disabled or tripped since validation is dropped whole with reject
       reason 5 or 6.
     - ``+test=trips``, a trip between validation and commit
   * - L2
     - At 12 banks, with slots dealt out to the banks by division, slot 3100 falls in row
       258. The 8-bit row address truncates it to row 2 and overwrites another maker's
       slot.
     - high
     - The slot number carries the bank in bits [3:0] and the row in bits [11:4]. A bank
       field of ``NUM_BANKS`` or more is rejected in a message (reason 4) and refused in an
       execution (status 2).
     - regression build at ``NUM_BANKS`` = 12, ``+test=quotes`` with out-of-range slots in
       messages and executions
   * - L3
     - Maker 3 trips and the walk reaches row 100. Maker 9 trips and joins, and the walk
       ends at the last row, so rows 0 to 99 are never checked for maker 9 and its quotes
       there survive a later enable.
     - high
     - A maker that joins a walk under way is swept until the walk has covered every row
       for it. Enabling waits until no walk covers the maker.
     - ``+test=trips``, a second trip in mid-walk with every slot of both makers deleted,
       and an enable during the walk
   * - L4
     - ``rst_n`` falls while requests arrive. The ready outputs stay high through the
       synchronizer's delay, requests are accepted, and the reset then clears them without
       a grant.
     - medium
     - No fix can stop the transfers in the cycles before the reset reaches the ports, so
       the interface states what a reset drops (every request whose grant has not been
       transferred, every packet not yet committed, every record and event not yet
       transferred). The ready outputs fall at a clock edge before the logic resets and
       rise together when the initialization walk ends.
     - ``+test=reset``, a reset in mid-traffic and an access in the first cycle after the
       walk ends
   * - B1
     - The last execution issues at I, its write-back lands at I+5 and the first commit
       operation follows. About 34 cycles of commit, 5 of turnaround and 13.3 of executions
       fill the 53.3-cycle budget with no margin.
     - high
     - Two waiting messages commit back to back behind one turnaround. The specification
       (Sustained rate) recounts the budget at 102.7 cycles for a pair, 1.25 entries a
       cycle (estimate). It rests on a bank credit that the scheduler reuses at the edge
       after the bank reads the operation, and on a second message joining the first
       message's commit when its validation completes during it.
     - ``+test=workload``, ``FIGURE quote_entries_per_cycle`` against 1.2
   * - B2
     - One maker sends an execution every four cycles. Holding each at issue until its
       predecessor's trip decision spaces them five cycles apart, so the queue grows
       without bound.
     - high
     - There is no hold for the same maker. Check 2 takes the totals of the youngest older
       execution of that maker still in flight, and the percentage increment uses the
       reciprocal stored in the slot, so the trip flag is set in time for the next
       execution's check.
     - ``+test=trips``, back-to-back executions of one maker across its trip,
       ``+test=latency``, ``FIGURE uncontended_grant_cycles`` against 7
   * - B3
     - With a 30 um north band, two rows of upright banks across the width (168 um) leave
       10 um of the 208 um height for the hub and halos, and at 12 banks (190 um) they do
       not fit.
     - medium
     - The hub moves out of the bank rows into a central column that reaches the north
       edge, with eight banks on either side. The height sum is 2 + 168 + 2 + 34 + 2 =
       208 um at 16 banks, and 190 um at 12. The turned banks first proposed here are
       withdrawn (row R4).
     - floorplan check of utilization, keep-outs and macro orientation, and the height
       table of the specification
   * - R1
     - A slot's execution record outlives the window. A slot executed in bucket 3 and then
       left alone is hit again when bucket 3 is current again, and counts as a repeat, so
       a maker hit on 50 such slots counts no series. A configuration of an enabled maker
       cleared its series counts but not its slots' records, and the next move out of an
       old bucket underflows that bucket's count.
     - high
     - The slot keeps a 9-bit tick stamp with a valid bit. A scrub visits one row of every
       bank at each tick and clears records older than the window, so each is cleared
       within 256 ticks, long before the stamp wraps. Enabling happens only from a state in
       which the maker has no live slot, because disabling and tripping sweep all its
       slots. A configuration of an enabled maker keeps its counters.
     - ``+test=protection``, a slot hit again 16 ticks later counts a new series, and a
       configuration of an enabled maker keeps its totals
   * - R2
     - Maker X is being swept and its deletes wait for the book-update stream. Maker Y's
       message commits to one of those slots. If Y's update leaves first, the book gets the
       new quote and then the delete, and drops a quote that the block still holds.
     - high
     - Sweeps pause during commits, and a commit starts only when no delete is waiting, so
       the records of one slot leave in the order of its writes.
     - ``+test=meeting``, a commit on a slot whose delete waits behind a low
       ``book_tready``, and ``+test=trips``
   * - R3
     - The block is reset alone in mid-traffic. An asynchronous assertion drops
       ``exec_req_ready`` at any time, so the book can sample it high in one flop and low in
       another and lose or repeat a request. A grant's valid can stay high while its tag
       and status are already cleared. Timing sign-off and RTL simulation both miss this.
     - high
     - Assertion and release of ``rst_n`` are both synchronized. Every ready and valid
       output falls at a clock edge one cycle before the logic resets, and ``rst_n`` must
       stay low for at least 8 cycles.
     - ``+test=reset`` at the minimum length, alone, in mid-traffic and from a random
       start state, the four-state reset simulation, and the sign-off crossing check on
       ``rst_n``
   * - R4
     - A bank turned by 90 degrees puts its transistors across the single gate direction
       of the FinFET process, which the abstract views hide from DRC and LVS. The turn is
       not needed either. Upright mirrored pairs are 4 x 43.4 = 174 um wide, which leaves
       about 138 um of the 312 um width for a hub, and two 84 um rows fit the 190 um of the
       12-bank outline.
     - high
     - The banks are placed upright in mirrored pairs, two rows high, on both sides of a
       central hub. Macros are placed only in R0, R180, MX or MY.
     - floorplan check of macro orientations
