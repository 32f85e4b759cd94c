Pelmo-MMP design review
=======================

The plan of Pelmo-MMP was reviewed before design work against the statement of work. The
reviewers worked concrete cases through it and reported only faults that they could show.
Rows O, L and B come from the first review and cover ordinary operation, limits and mode
changes, and budgets. Rows R come from a second review of the plan after those fixes. Rows
M are the counterexamples of the protocol models (Protocol models, section Findings and
decisions), one for each disproved reading of the documents. Row T1 comes from the mutant
draws of the testbench, and its fix lies in the testbench. Rows T2 and T3 are bounds of
the specification that the testbench showed to be wrong. Rows E come from the review of the
plan of ECO 1, row F1 from a review of Release 1.3 as landed, and rows G from a review of
Release 1.4 as landed. Rows S come from the review of the speed grade's plan, and their
fixes stand in its flow settings and in Pelmo-MMP specification, section Speed grade. Rows P
come from a review of Release 1.6 as landed, and their fixes stand in the repair
(``eco/eco2.patch``) and its hand-off. Every other fix now stands in the specification,
Pelmo-MMP interface or Pelmo-MMP units.

The covering runs are those of the top-level testbench, selected by ``+test=``, the model
runs of ``make model``, and the project's own checks. Every testbench run that the design
description lists (``workload``, ``latency``, ``ordering``, ``validation``, ``sweep``,
``window``, ``reset``, ``reset`` from a random start, ``mix`` with two seeds, ``slots`` and
``hot_bank``) passes in
``signoff run --only lock,design,bench``. Every model run passes: the three proofs find no
error, and each variant stops on its expected error. The status column says which covering
runs have been run and passed, and which are still open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - O1
     - Executions arrive every four cycles, so one is always between issue and write-
       back. A commit that waits for an empty pipeline never starts, staging fills and
       the quote rate falls to zero.
     - high
     - With a validated message waiting, the request port closes once the port buffer is
       empty or after 32 cycles of service. The buffer drains into the pipeline, issue is
       held, and the commit starts once every issued execution has its grant and trip
       decision. Executions and commits alternate, and every request is granted within
       200 cycles plus the bank excess of the messages committed meanwhile (row T3).
     - every bench run, each failing on a request not granted within that bound
     - Run and passed.
   * - O2
     - Two executions on one bank issue four cycles apart. The first one's write-back and
       the second one's read reach the single-port macro at the same edge, and one access
       is lost.
     - high
     - Issue holds the later request for one cycle when a granted execution on the same
       bank issued four cycles before it.
     - - ``+test=ordering``, executions on one bank and on one slot at spacings of 1 to 7
         cycles
       - ``+test=workload``
       - model run ``pipeline_v5``
     - Run and passed.
   * - O3
     - A maker executes on a slot and then quotes it again. The macro has no write mask,
       so the commit overwrites the slot's execution record and the series is counted
       twice or never.
     - high
     - A bank slice commits by read-merge-write over two accesses and keeps the slot's
       record while the owner is unchanged. A change of owner clears it (row M8).
     - ``+test=ordering``, one series quoted again and hit four times at a series limit
       of 3 without a trip, then a trip at the fourth series
     - Run and passed.
   * - O4
     - Series limit 3. Series A, B and C trade at ticks t and t+10, and D at t+16.
       Counting a series once per 16 ticks from its last counted trade shows one series
       where four traded, and the maker does not trip.
     - high
     - A series counts once, in the bucket of its latest execution. A new execution moves
       the count to the current bucket, and a bucket's count leaves the window with it.
     - ``+test=window`` with this sequence, trip at D
     - Run and passed.
   * - O5
     - An execution issued before a tick writes its counters after the tick's walk has
       read them, so it counts in the next bucket and stays in the window one tick too
       long.
     - medium
     - A tick in cycle t applies to requests accepted after t. Earlier requests count in
       the old bucket, and the tick's walk starts only when the pipeline and the
       decrement queue are empty.
     - - ``+test=window``, requests accepted in the cycle before a tick and in its cycle,
         contracts checked as buckets 0 and 1 leave the window
       - model run ``pipeline``
     - Run and passed.
   * - L1
     - A maker's message is validated, then one of its executions trips it before the
       commit. A commit that checks only the enable writes slots that the sweep has
       already passed, and quotes of a tripped maker survive.
     - high
     - The enable and the trip flag are checked again when the commit starts, and when a
       second message is chained into a commit. A message from a maker disabled or
       tripped since validation is dropped whole with reject reason 5 or 6.
     - - ``+test=sweep``, a trip between a message's validation and its turn, message
         rejected with reason 6
       - model run ``messages``
     - Run and passed.
   * - L2
     - At 12 banks, with slots dealt out to the banks by division, slot 3100 falls in row
       258. The 8-bit row address truncates it to row 2 and overwrites another maker's
       slot.
     - high
     - The slot number carries the bank in bits [3:0] and the row in bits [11:4]. A bank
       field of ``NUM_BANKS`` or more is rejected in a message (reason 4) and refused in
       an execution (status 2).
     - ``+test=slot_range`` built at ``NUM_BANKS`` = 12 (``tests/run_banks12.sh``), with
       out-of-range slots in messages and executions
     - Passed on an earlier RTL and not run on the current one. At 16 banks every bank
       field exists, so no run of the design description reaches the case.
   * - L3
     - Maker 3 trips and the walk reaches row 100. Maker 9 trips and joins, and the walk
       ends at the last row, so rows 0 to 99 are never checked for maker 9 and its quotes
       there survive a later enable.
     - high
     - A maker that joins a walk under way is swept until the walk has covered every row
       for it (row M5). Enabling waits until no walk covers the maker (row M1).
     - - ``+test=sweep``, a second trip in mid-walk with every slot of both makers
         deleted and probed after enabling, and an enabling sent during a walk
       - model run ``messages``
     - Run and passed.
   * - L4
     - ``rst_n`` falls while requests arrive. The ready outputs stay high through the
       synchronizer's delay, requests are accepted, and the reset then clears them
       without a grant.
     - medium
     - No fix can stop the transfers in the cycles before the reset reaches the ports, so
       the interface states what a reset drops. The ready outputs fall at a clock edge
       one cycle before the logic resets and rise together when the initialization walks
       end.
     - ``+test=reset``: in mid-traffic, during a commit held by the book, with trip
       events waiting, during the initialization walk, and an access in the first cycle
       after the walk ends
     - Run and passed.
   * - B1
     - The last execution issues at I, its write-back lands at I+5 and the first commit
       operation follows. About 34 cycles of commit, 5 of turnaround and 13.3 of
       executions fill the 53.3-cycle budget with no margin.
     - high
     - The scheduler sends entries out of entry order across banks, chains a second
       waiting message into the commit, starts the commit on the last execution's trip
       decision, and lets requests issue during the commit's tail to banks whose credits
       are home. The specification derives the budget (Sustained rate).
     - ``+test=workload``, ``FIGURE quote_entries_per_cycle`` 1.240 against 1.2
     - Run and passed.
   * - B2
     - One maker sends an execution every four cycles. Holding each at issue until its
       predecessor's trip decision spaces them five cycles apart, so the queue grows
       without bound.
     - high
     - There is no hold for the same maker. The check takes the totals of the youngest
       older execution of that maker still in flight, and the percentage increment uses
       the reciprocal stored in the slot, so the trip flag is set in time for the next
       execution's check.
     - - ``+test=ordering``, back-to-back executions of one maker across a trip for each
         limit
       - ``+test=latency``, ``FIGURE uncontended_grant_cycles`` 6 against 7
       - model runs ``pipeline`` and ``pipeline_v6`` to ``pipeline_v10``
     - Run and passed.
   * - B3
     - With a 30 um north band, two rows of upright banks across the width (168 um) leave
       10 um of the 208 um height for the hub and halos, and at 12 banks (190 um) they do
       not fit.
     - medium
     - The hub moves out of the bank rows into a central column from the south edge to
       the north edge, with eight banks on either side. The height sum is 2.16 + 84 + 84
       + 40.44 + 2.16 = 212.76 um at 16 banks. At 12 banks the band would be about 14 um,
       so a 12-bank outline needs the band reviewed first. The turned banks first
       proposed here are withdrawn (row R4).
     - floorplan check of utilization, keep-outs and macro orientation on the floorplan
       and the placed design, and the height table of the specification
     - Run and passed at 16 banks. A 12-bank floorplan is not built.
   * - R1
     - A slot's execution record outlives the window. A slot executed in bucket 3 and
       then left alone is hit again when bucket 3 is current again, and counts as a
       repeat, so a maker hit on 50 such slots counts no series. A configuration of an
       enabled maker cleared its series counts but not its slots' records, and the next
       move out of an old bucket underflows that bucket's count.
     - high
     - The slot keeps a 9-bit tick stamp with a valid bit. A scrub visits one row of
       every bank at each tick and clears records older than the window, so each is
       cleared within 256 ticks, long before the stamp wraps. Enabling happens only from
       a state in which the maker has no live slot, because disabling and tripping sweep
       all its slots. A configuration of an enabled maker keeps its counters.
     - - ``+test=window``, a series counted again 16 ticks later and scrub rows against
         executions right after a tick
       - ``+test=ordering``, a configuration of an enabled maker keeps its totals (55
         against a new limit of 60, trip at 61)
       - model run ``pipeline_v12``
     - Run and passed.
   * - R2
     - Maker X is being swept and its deletes wait for the book-update stream. Maker Y's
       message commits to one of those slots. If Y's update leaves first, the book gets
       the new quote and then the delete, and drops a quote that the block still holds.
     - high
     - Sweeps pause during commits, a commit starts only when no row is in progress, and
       egress sends every waiting delete ahead of a new commit packet, so the records of
       one slot leave in the order of its writes (row M7).
     - - ``+test=sweep``, a delete and a newer quote on one slot with ``book_tready``
         high half the time
       - model run ``messages``
     - Run and passed.
   * - R3
     - The block is reset alone in mid-traffic. An asynchronous assertion drops
       ``exec_req_ready`` at any time, so the book can sample it high in one flop and low
       in another and lose or repeat a request. A grant's valid can stay high while its
       tag and status are already cleared. Timing sign-off and RTL simulation both miss
       this.
     - high
     - Assertion and release of ``rst_n`` are both synchronized. Every ready and valid
       output falls at a clock edge one cycle before the logic resets, and ``rst_n`` must
       stay low for at least 8 cycles.
     - - ``+test=reset`` at the minimum length, alone and in mid-traffic, and from a
         random start state (``+seed=7`` with random initial values)
       - the four-state reset simulation on the RTL and the placed netlist
       - the sign-off crossing check on ``rst_n``
     - The testbench and the reset simulation were run and passed. The crossing check has
       not been run.
   * - R4
     - A bank turned by 90 degrees puts its transistors across the single gate direction
       of the FinFET process, which the abstract views hide from DRC and LVS. The turn is
       not needed either, because upright mirrored pairs fit beside a central hub.
     - high
     - The banks are placed upright in mirrored pairs, two rows high, on both sides of a
       central hub. Macros are placed only in R0 or MY.
     - floorplan check of macro orientations, which fails on a bank turned by 90 degrees
       in ``tests/cases/floorplan_faults.tcl``
     - Run and passed.
   * - M1
     - A trip adds the maker to the sweep two cycles after its trip event. A
       configuration that enables the maker is applied when the pipeline is empty, which
       can be before the join, so it finds no sweep covering the maker and enables it
       while it still owns its slots. The walk then deletes slots of an enabled maker.
     - high
     - ``sweep_covered`` reports a tripping maker from its trip event and a disabled one
       at once, until its walk ends. The scheduler and protection read it three cycles
       after the pipeline has emptied.
     - - model runs ``messages`` and ``messages_v1``
       - ``+test=sweep``, an enabling configuration sent behind the maker's tripping
         execution
     - Model runs and ``+test=sweep`` passed.
   * - M2
     - Two entries of one message for one bank arrive on ports A and B in one cycle. If
       the bank FIFO takes B first, the earlier entry wins and the slot's writes leave
       the order of its book records.
     - high
     - A bank FIFO enters port A's operation before port B's, and port A carries the
       older entry. The scheduler also never sends two operations to one bank in one
       cycle.
     - - model runs ``messages`` and ``messages_v2``
       - ``+test=ordering``, two entries of one message on one slot, the later one wins
     - Model runs and ``+test=ordering`` passed. The same-cycle case is not reachable
       from the ports.
   * - M3
     - A walk row reads a slot, an execution's write-back lands on it, and the walk then
       writes back its stale copy. The execution's size and record are lost.
     - high
     - When an execution writes the slot of a bank's operation between its read and its
       write, the operation starts again from its read, so the walk's rule is applied to
       the written data.
     - - model runs ``messages_tick`` and ``messages_v3``
       - ``+test=window``, scrub rows against executions right after a tick
     - Model runs, ``+test=window`` and ``+test=sweep`` passed.
   * - M4
     - A configuration that enables maker M waits in the scheduler while ingress
       validates the mass quote behind it and rejects it with reason 5.
     - medium
     - Reasons 5 and 6 are decided when the message reaches its turn in stream order,
       just before it commits.
     - - model runs ``messages`` and ``messages_v4``
       - ``+test=ordering``, configurations and mass quotes of one maker in stream order
     - Model runs, ``+test=ordering`` and ``+test=sweep`` passed.
   * - M5
     - Maker B trips while row 0 is in progress for maker A. If the walk ends at the row
       at which B joined, B's slot in row 0 is never deleted.
     - high
     - A maker that joins during a row is covered from the next row, and the walk goes
       one full round of 256 rows from there.
     - - model runs ``messages`` and ``messages_v5``
       - ``+test=sweep``, a second trip in mid-walk
     - Model runs and ``+test=sweep`` passed.
   * - M6
     - Issue is released when the last commit operation has been sent, while a bank FIFO
       still holds it. An execution is then granted between the first and last write.
     - high
     - Issue stays held for every bank that has not returned all commit credits of the
       message, and for all banks until the first record of each packet has left.
     - - model runs ``messages`` and ``messages_v6``
       - ``+test=ordering``, requests to the bank of a commit wait until its last write,
         for every bank
     - Model runs and ``+test=ordering`` passed.
   * - M7
     - A commit starts while a bank still offers a delete record. Its update record is
       queued ahead of the delete of the same slot.
     - high
     - A commit waits for ``sweep_quiet``, which holds until every bank's delete has been
       taken by egress, and egress sends waiting deletes ahead of a new commit.
     - - model runs ``messages`` and ``messages_v7``
       - ``+test=sweep``, as row R2
     - Model runs and ``+test=sweep`` passed.
   * - M8
     - A commit that keeps the record when the owner changes leaves a record of another
       maker in the slot.
     - high
     - A commit keeps the record only while the owner is unchanged, as the interface
       states, and clears it otherwise.
     - - model runs ``messages`` and ``messages_v8``
       - ``+test=mix``, random changes of owner at series limits of 8 to 60
     - Model runs, ``+test=ordering`` and ``+test=mix`` passed.
   * - T1
     - The testbench passed the mutant bars of the default draw only because the survivors
       of that draw had been answered one at a time. Draw 11 caught 19 of 30 mutants over
       all modules (63%) and 13 of 20 in control logic (65%), below the bars of 26 and 14.
       Most survivors sat in one bank or one window place that no directed case reached,
       or in a rule of the interface that the bench did not judge.
     - high
     - The directed cases now reach every bank and both places of each bank's commit
       FIFO, and the bench judges the rules that the survivors broke: every unknown type
       one bit from a valid one, every reserved bit alone, two configurations back to
       back, a request right behind a tick, exact percentage totals, records kept and
       cleared by owner across every bank and maker bit, entry order within a bank, a
       commit window filled by blocked entries, walk writes of a maker under its series
       limit against bursts of executions, two ticks with no configuration between them,
       deletes two to a beat and the sustained rate in each window of 4,000 cycles. Later
       passes added the grant bound in every run, cumulative counters past 2^19 and 2^22,
       service between messages, the delete order of a quiet walk, every reciprocal
       position in both lanes and a probe of every slot after hot-bank commits. The last
       passes added counter reads of every series, contracts and percentage bit, a record
       scrub across the 9-bit tick wrap with a window held at its limits through it, series
       moves queued behind a configuration, 32 grants of service between messages, absent
       sides and whole executions in every bank, single-bit sizes, and a walk that must
       delete one maker's slot and no other, and the final pass the edge at which the
       readys rise after reset and the delay of a trip event behind its grant. Draws 11 to
       20 were answered, and draw 21 was held out (Pelmo-MMP project checks, section
       Testbench mutants).
     - ``signoff run --only lock,design,bench,mutants`` at seeds 11 to 21 and at the
       default draw with coverage, on commit f6357c0
     - Run. The default draw passes with 27 of 30 and 15 of 20, and coverage is 100%.
       Draws 11 to 16 and 18 to 20 pass both bars, and so does the held-out draw 21, with
       26 of 30 and 18 of 20. Draw 17 stays at 13 of 20 in control logic, one short of its
       bar. Read in the RTL, its survivors there change no output or only timing, but
       none of the readings was proved. The bench does not judge the service between
       messages from above. The row is closed for the default draw, draws 11 and 12 and
       the last held-out draw, and stays open for draw 17.
   * - T2
     - The interface bounded a full walk at 2,100 cycles from the last join, at 8 cycles a
       row. A walk of maker 61, whose slots fill 15 banks of every row, needs eight beats
       of the book-update stream a row and ended 2,260 cycles after its join with 1,074
       deletes still to come.
     - medium
     - The bound is derived from the stream's two records a beat: 16 cycles a row and
       4,200 cycles a walk, plus pauses for commits, executions and ``book_tready``
       (Pelmo-MMP interface, section Sweep). The RTL is unchanged.
     - ``+test=sweep`` and ``+test=window``, whose deadline check now runs in every bench
       run
     - Fixed in the specification. All eleven runs pass with the new bound.
   * - T3
     - The interface granted every request within 200 cycles of its acceptance. Three
       waiting messages of 64 entries, 30% of them on one bank, gave a grant after 205
       cycles, and 459 cycles with all entries on that bank. A commit sends two entries a
       cycle, but one bank takes an entry only every 3 cycles, so its busiest bank sets
       the length of such a commit.
     - medium
     - The bound grows by the bank excess of each message that commits during the
       request's wait: 3m - ceil(n/2) cycles for a message that puts m of its n entries
       on one bank (Pelmo-MMP interface, section Latency and rate). Messages on random
       slots have little or none. The RTL is unchanged.
     - ``+test=hot_bank``, with rounds at shares of 25, 50, 75 and 100%, and the grant
       bound, which every bench run now judges
     - Fixed in the specification. The run passes, the longest wait less the bank excess
       being 104 cycles at a share of 30% and 139 cycles at 100% (Pelmo-MMP project
       checks, section Testbench mutants).

ECO 1 and Release 1.3
---------------------

The plan of ECO 1 was reviewed by reading, against the statement of work, the signed-off
design and the sign-off command's description of its frozen, equiv and rtl checks. The status
table and its precedence held in every case worked through. Release 1.3 was read as landed,
and rebuilt once from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - The routed database of Release 1.3 is filled, so it has no free site. A new 64-to-1
       selection of the trip flags (about 22 AO222 cells) displaces about 150 fill cells,
       so an estimate made for free sites misses its own target.
     - medium
     - The ECO removes only the fill cells under each new cell and fills again afterwards.
       The estimate counts fill cells apart from logic cells, with a margin for nets torn up
       after a pin-access stop of the router (ECO 1, section Estimate). The selection of the
       trip flags already stands on its own net, so one AO21 serves.
     - frozen check of the ECO level against the written estimate
     - Run. The frozen check of the ECO level (signoff-23) gave 1 cell
       added, none removed (the check counts no fill cell), none moved and 4 nets
       routed again, within the targets of 3, 6, 0 and 16.
   * - E2
     - The second level's synthesized netlist would still be the frozen synthesis, in which
       ``exec_grant_data[18]`` loads 0 after a trip where the ECO netlist loads 1, so equiv
       and gate simulation of the patched testbench fail.
     - medium
     - ``make eco1-synth`` synthesizes the patched copy with the frozen script into
       ``build/eco1/synth``. The ECO level names that netlist, the copy's RTL and testbench,
       and its stages guide the ECO level's equivalence proof.
     - equiv and rtl of the ECO level, and the proof of its final netlist
     - Run. equiv and rtl of the ECO level passed (signoff-22 and 23), and
       its final netlist was proved equal to the patched RTL.
   * - E3
     - Extraction drops the router's patches. An ECO that extracts before it writes its DEF
       streams a GDS without them, and DRC of the ECO level finds markers that Release 1.3
       does not have.
     - low
     - The stage writes the database, DEF and netlist after routing and fill, and extracts
       afterwards.
     - drc of the ECO level, default draw and one further seed
     - Run. drc of the ECO level found no judged marker on the default
       draw (signoff-23) and on seed 12 (drc-eco1-12).
   * - E4
     - A configuration named ``pelmo_mmp_eco1`` that includes the limits of ``pelmo_mmp``
       fails the lock check.
     - low
     - ``signoff/pelmo_mmp_eco1.toml`` includes ``signoff/pelmo_mmp_eco1.limits.toml``.
     - lock check of the ECO level
     - Run. The lock check of the ECO level passed in signoff-22 and 23.
   * - F1
     - The equivalence checker proved only the placed netlist equal to the RTL. The routed
       netlist, after the clock tree, repair and 1,122 hold buffers, was compared with the RTL
       only by the sign-off command's rtl check, which leaves 20 of 51,269 compare points to
       random simulation. A wrong connection there would pass.
     - medium
     - ``make signoff`` proves each level's final netlist equal to its RTL with ``scan_en``
       at 0 and the scan outputs left out (``make equivalence-final`` and
       ``equivalence-final-eco1``), and runs the same proof on the frozen final netlist
       against the patched RTL, which must not pass (``make equivalence-mismatch``).
     - the three proofs in the clean-checkout ``make signoff``
     - Run in the clean-checkout ``make signoff`` of commit 073ec23 (signoff-30 and 31):
       both final netlists proved EQUIVALENT, and the mismatched pair ended without an
       answer at its budget, as expected.


Review of Release 1.4
---------------------

Release 1.4 was rebuilt once from a clean checkout of commit 48e6440, and its testbench, its
checks and the survivors of the mutant draws were read against the statement of work. Rows
G1 to G6 are the faults found. None of them changes the RTL, a constraint, a flow script or
a layout, and the fixes of G1 and G2 go into the testbench of both levels.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - Survivors that can change an output by their reading in the RTL were caught by no
       case: default-draw mutants 15 (a held ask size, bank 5) and 25 (the walk's age
       test, bank 12), draw 11's ``!cfg_done`` stuck at 1 in ``config_accept``, and draw
       12's ``restart`` cut off in bank 9 and bit 0 of ``credit[bank]`` inverted in
       ``credit_one``. The default draw's survivors 100 and 109 act on the same
       ``restart`` term of ``hold_load`` as draw 12's and were read the other way.
     - medium
     - Cases in every bank: held walk writes over an ask of 256 contracts and over an
       absent ask, and execution write-backs in the merge cycle of a walk row
       (``latency``); a series executed twice in one tick around a whole sweep, and each
       bank's commit queue full while a further entry waits (``hot_bank``); requests of a
       configured maker at each offset around its configuration (``ordering``). The
       three ``restart`` readings were set side by side (Pelmo-MMP project checks,
       section Testbench mutants).
     - mutant runs of the default draw at both levels and of draws 11 and 12
     - Run, partly met. In the mutant runs of the final benches (record "Release 1.5")
       the default draw's mutants 15, 25 and 100 are caught at both levels and draw 12's
       ``restart`` of bank 9 is caught. Mutant 109 and draw 12's ``credit_one`` mutants
       survive and are read, and seen in simulation, as changing only timing. Draw 11's
       survives: the case's earliest trip comes two edges after the second application.
   * - G2
     - The bench judged the service between messages only from below, and the interface
       gave no upper end, so draw 18's mutant 100 (55 grants between packets) passed.
     - low
     - The interface states that the request port accepts two requests over a commit and
       that 32 to 41 grants leave between unchained packets, with the derivation from the
       scheduler (Pelmo-MMP interface, section Latency and rate). ``ordering`` fails on
       more than 41.
     - mutant run of draw 18
     - Run. Draw 18's mutant 100 is caught by ``ordering`` with 55 grants between
       two packets (``build/mut15/seed18``).
   * - G3
     - The final-netlist proof had been seen to fail only as no answer, on a pair that
       differs after the 265-cycle initialization walk. A proof that never finds a
       difference shows nothing.
     - medium
     - ``make equivalence-planted`` proves a copy of the final netlist with two inputs of
       the ``exec_req_ready`` register's data gate swapped, found by query, and requires
       not equivalent with a counterexample.
     - ``make signoff``
     - Run. In the clean-checkout ``make signoff`` (signoff-32 and 33) the copy
       differed at ``exec_req_ready`` in frame 17 of the counterexample, and the
       mismatched pair ended without an answer as before.
   * - G4
     - The RTL's assertions fire only in the project's simulator, and the main bench ran
       there neither in CI nor in ``make signoff``.
     - medium
     - ``make bench`` and ``make bench-eco1`` run the twelve runs of each level in the
       project's simulator in CI and in ``make signoff``; ``make
       bench-assertion-planted`` requires a copy with one planted assertion violation to
       fail on it.
     - CI and ``make signoff``
     - Run. Both levels' twelve runs passed in the project's simulator on the release
       commit, and the planted assertion failed the ``latency`` run as required.
   * - G5
     - Survivors read as changing no output rested on readings alone: draw 17's seven
       control survivors, the default draw's control survivors 94, 95 and 98, and
       default-draw mutant 4.
     - low
     - ``make mutant-proofs`` writes each into a copy of the RTL, synthesizes it and
       proves it against the RTL with ``scan_en`` at 0 and a budget of 600 seconds, with
       the 64x64 register files kept as logic where the mutant lies in or at them.
     - ``make mutant-proofs``
     - Run, open. Ten proofs ended undecided at their budget, and draw 17's mutant 99
       differs only at a bank macro's write enable. The readings stay unproved, and draw
       17 stays at 13 of 20 in control logic.
   * - G6
     - ``make signoff`` judged both levels side by side with 7 jobs each, and the kernel
       killed the ECO level's run for memory on a machine of 47 GB.
     - high
     - The levels are judged one after the other, and each run's time and peak memory are
       recorded (``build/signoff_NAME.mem``).
     - the clean-checkout ``make signoff``
     - Run. Alone, the ECO level's run peaked at 25.5 GB over its process tree and
       the Release 1.3 level's at 20.6 GB (signoff-32 and 33); ``make signoff`` passed as
       a whole in 2 hours 24 minutes.


Review of the speed grade plan
------------------------------

The plan of the speed grade ``pelmo_mmp_1150`` was reviewed once, by reading, against the
statement of work, the rest of the plan, the level's locked limits, the sign-off command's
description of port budgets and clocks, and the records of the signed-off block. The port
budgets, the port-register skew limit of 43.5 ps, the scaled macro powers, the die-area
goal, the threshold share, shift mode and the testbench at 870 ps held. Rows S1 to S5 are
the faults found.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - The floorplan script solves the die from the netlist's cell area at 52% and stops
       when the result differs from the frozen outline. The die height moves in steps of
       0.54 um, so about 39 um2 (0.43%) more cell area already gives another die, and the
       planned size of about 61,000 cells (about 9,566 um2) gives a height of 217.62 um.
       Forced into the frozen outline, it then fails the floorplan check's 52% within one
       point at about 53.1%.
     - high
     - The speed grade takes the outline of Release 1.3 as given. Its starting utilization
       is what its netlist gives there, under a bound of 53.0% derived in Pelmo-MMP
       specification, section Speed grade, and held by the level's floorplan check.
     - the speed grade's floorplan check in CI and in ``make signoff``, with a planted
       growth of 300 um2 (``tests/cases/utilization_grown.tcl``) that must fail it
     - Run and passed on run grade-3: 52.72% under the bound, and the planted growth
       fails at 53.16%.
   * - S2
     - The plan put the merge paths above zero at 870 ps, but banks 8, 10 and 12 had +44.0,
       +45.9 and +50.8 ps at 941 ps, so -27 to -20 ps at 870 ps. The worst request paths
       are set by logic (a clock-gate enable captured at 178 ps, 20 to 25 gates of
       ``delete_maker``), not by wire, so repeaters gain little. Moving the macros' early
       clock helps the merges by what it takes from the requests that capture at the
       macro.
     - medium
     - Merge paths are a class of their own, fixed in the slice logic. Request paths are
       fixed in their own logic. The 60 ps macro offset stays unless both classes are
       timed again.
     - the bank table of the speed grade at 870 ps, run grade-3 (Pelmo-MMP floorplan,
       section Speed grade)
     - Run. Every bank's request and merge paths have positive slack, the worst +50.0 and
       +34.7 ps at bank 12, with the macros' early clock kept.
   * - S3
     - The fixes sit in scripts that the released levels also run (the port hold pass, the
       macro clock offset, the placement and repeater settings). Changed there, Release
       1.3 is rebuilt with ``quote_tvalid``'s setup arc about 50 ps different, which fails
       its rebuilt Liberty check, and the ECO level starts from another database, so its
       final DEF changes.
     - medium
     - Every difference of the speed grade stands behind a setting of the level whose
       default leaves each released stage unchanged.
     - ``make released-defs``, which requires both released final DEFs to equal those of
       Release 1.4 and fails on a list with one digest changed, alone and in ``make
       signoff``
     - Run and passed after the flow changes, both final DEFs equal to those of Release
       1.4.
   * - S4
     - The plan took the tree's 323 ps insertion delay out of the grant's output budget and
       planned an early clock to the port registers. The sign-off command counts port
       budgets from the mean clock arrival at the registers, so the block's share is 870 -
       389 - 28 = 453 ps with no insertion delay in it. An early clock on the port
       registers would break their skew limit of 43.5 ps and take time from the input
       paths.
     - medium
     - Port paths are budgeted from the mean arrival and the port registers stay at the
       mean. The integration notes give the new mean insertion delay as the clock advance.
       Hold repair at the quote beat registers acts on the data branch only.
     - the speed grade's timing and clocks checks in sign-off runs signoff-34 and 37, and
       run grade-3
     - Run grade-3: the worst path of the ``quote_tvalid`` enable has no hold buffer
       (+78.9 ps), and the port registers lie within 11.0 ps of the mean after the tree.
       In signoff-34 and at the release bars in signoff-37 the slack (36 of 36 items) and
       clocks (10 of 10) checks passed, with the port registers within 18.8 ps of the mean.
   * - S5
     - The plan's motive put both grades in one chip, which would need two hard blocks
       under the one cell name ``pelmo_mmp`` in the netlist, LEF, Liberty and GDS.
     - medium
     - The grades run on different core clocks and never share a chip. The faster chip
       carries eight instances of the speed grade, the cell name stays ``pelmo_mmp``, which
       the locked testbench instantiates, and the speed grade's views stand in a folder of
       their own.
     - the hand-off manifest of ``make handoff-1150``, and ``views/pelmo_mmp_1150/``
     - The Liberty views of the speed grade stand in ``views/pelmo_mmp_1150/``. After
       signoff-37, ``make handoff-1150`` wrote its views to ``build/handoff_1150`` with a
       manifest that names the level, commit ba4d542, a clean work tree and SIGNOFF PASS.

Review of Release 1.6 as landed
-------------------------------

Release 1.6 was simulated at 16 and at 12 banks with legal input that holds issue for long
or paces the book-update stream, and its hand-off was read as a chip team would. Rows P1 to
P4 are faults seen at the ports, each confirmed by a trial edit of the RTL, and row P5 a
fault of the hand-off. The frozen RTL of Release 1.3 has the same code as Release 1.4 in
each of P1 to P4.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - Three makers trip while ``trip_ready`` is low, so issue holds with one request in the
       port, and three ticks come in the hold. The scheduler kept one pending bit for ticks,
       so the third was lost: a maker's first bucket stayed in the window after 16 ticks and
       its next execution tripped it, and the tick number fell one behind. A commit that
       waits for ``book_tready`` over three tick intervals loses ticks the same way.
     - high
     - Waiting ticks are counted in ten bits, and the port stays closed until the last of
       their walks has ended.
     - ``+test=tick_queue`` (the trip queue, the book stream, four ticks in one hold)
     - Run and passed: fails on the RTL of ECO 1 (``make eco2-bench-before``), passes on
       the repair in the window run of signoff-44 and 45.
   * - P2
     - A chained message's first record waits in the scheduler's record store, behind a
       stalled book stream or behind deletes that egress takes first, while issue resumes.
       An execution granted in that time read the slot after the message's write (status
       2), and an execution that tripped the message's maker came ahead of a commit that
       should have been dropped with reason 6.
     - high
     - Issue stays held until the record store is empty and the first record of each packet
       has left the pins.
     - ``+test=commit_order`` (a stall, a book stream paced every other cycle, deletes ahead
       of the record, the trip form)
     - Run and passed: fails on the RTL of ECO 1, passes on the repair in the ordering run
       of signoff-44 and 45.
   * - P3
     - A tick between the fourth and the 255th edge after ``rst_n`` rises falls in
       protection's initialization walk, which took the one-cycle walk request only when
       idle. ``exec_req_ready`` then stayed low until the next reset.
     - high
     - The scheduler holds the walk request until the walk is done, so the walk follows the
       initialization walk. The interface gives the behaviour and its bound.
     - ``+test=reset_tick``
     - Run and passed: fails on the RTL of ECO 1, passes on the repair in the reset runs of
       signoff-44 and 45.
   * - P4
     - A configuration with enable 0 takes effect and starts its sweep at ``cfg_done``,
       before its kind 4 record reaches egress, and egress takes waiting deletes ahead of a
       new packet, so a delete of the disabled maker left ahead of the record.
     - medium
     - Sweeps pause from ``cfg_done`` until egress has taken the kind 4 record.
     - ``+test=config_order`` (a stalled stream after a mass quote, and another maker's
       sweep with a paced stream)
     - Run and passed: fails on the RTL of ECO 1, passes on the repair in the ordering run
       of signoff-44 and 45.
   * - P5
     - The hand-off's shift-mode SDC sourced the sign-off command's SDC helper, so a chip
       without that installation could not read it. The functional SDC that went along
       resolved its reference pin before the wires were extracted.
     - medium
     - Both modes' constraints are written from the final database with its extracted wires
       (``make written-sdc``) and handed over.
     - the hand-off manifests of ``make handoff-eco2`` and ``make handoff-1150``
     - Run: both manifests of commit cf9c582 list both written SDC files, with SIGNOFF
       PASS; the reference register lies within 0.1 ps of the layout tool's mean arrival.


Review of Release 1.7 as landed
-------------------------------

Release 1.7 was simulated at 16 and at 12 banks with a book-update stream held low for
hundreds of ticks while a sweep waits. Row Q1 is a fault seen at the ports and at the
trip sequencer's assertion. Every earlier release has the same code.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 20 12

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - Q1
     - A sweep row stayed in progress until egress had taken its deletes, and a scrub row
       could start only after it. With ``book_tready`` held low the scrub count reached 15
       at the 16th tick, later requests were dropped, and no row was scrubbed. A series
       record from 512 ticks earlier then read as in the window, so a maker at its series
       limit was not tripped.
     - high
     - A bank acknowledges a row once it has written it and keeps the delete's row with the
       delete. A sweep row waits until no delete is held, and a scrub row runs while one
       is held, without the sweep mask.
     - ``+test=scrub_stall``
     - Run and passed: fails on the RTL of Release 1.7 (``make scrub-bench-before``),
       passes on the mend in the sweep run of signoff-50 and 51, at gate level too, and in
       ``make scrub-bench``.
