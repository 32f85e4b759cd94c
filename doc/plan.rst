Pelmo-MMP specification
=======================

Pelmo-MMP is the mass-quote and market-maker protection engine of the options exchange
matching chip. It applies mass quotes of up to 64 entries to 4,096 quote slots, answers the
order book's execution requests with a grant or a refusal, and guards each of 64 market
makers with a sliding-window check of contracts, percentage of quoted size and series
traded. A maker whose total goes over its limit is tripped, its later executions are
refused, and a sweep deletes all its quotes. The chip carries eight instances, one per
group of underlyings.

The block is ``pelmo_mmp``, one flat hard macro in ASAP7 with one clock, ``clk``, and 24
SRAM macros. The order book lies to the north, and every data interface leaves through
the north edge. Ports, field formats, behaviour and ordering are specified in Pelmo-MMP
interface. The units and the signals between them are specified in Pelmo-MMP units, the
placement of macros, fences and pins in Pelmo-MMP floorplan.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
     - checked by
   * - core clock
     - 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C, hold also at FF
     - sign-off timing
   * - clock uncertainty
     - setup 28 ps, hold 8 ps
     - sign-off timing
   * - modes
     - functional, and scan shift at 100 MHz, with full scan and clock gating
     - sign-off timing, scan shift simulation
   * - input delay
     - quote stream 470 ps, execution request 380 ps
     - sign-off timing
   * - output delay
     - grant 420 ps, book update 380 ps, trip event 470 ps
     - sign-off timing
   * - execution grant
     - within 7 cycles from input port to output port, from every bank, without contention
     - latency run (``+test=latency``)
   * - sustained rate
     - 1.2 quote entries a cycle over 64-entry messages on random slots, with one
       granted execution every four cycles, at 16 banks
     - workload run (``+test=workload``)
   * - size
     - about 50,000 cells (estimate) and 24 SRAM macros, 12 to 16 slot banks
     - synthesis
   * - outline
     - 3:2 rectangle, long edge north, 52% starting utilization, fixed at RTL freeze
     - floorplan check
   * - pins
     - every data interface on the north edge in the book's bit order, clock, tick, reset
       and scan on the south edge
     - floorplan check
   * - layers
     - M1 to M7 for signals, M8 and M9 for power
     - sign-off routing, floorplan check
   * - static IR drop
     - within 3% per rail, with 4.0 mW per 256x128, 2.5 mW per 256x64 and 1.5 mW per
       64x64 macro
     - sign-off power grid
   * - threshold voltage mix
     - SLVT at most 35% of cells, LVT unrestricted
     - own check on the netlist

Each handshake's return signal takes the budget of its interface, because the same
neighbour's logic consumes that share of the cycle.

Units and data flow
-------------------

Quotes arrive on the quote stream. ``quote_ingress`` registers them at the pins, parses and
validates each packet whole, and writes the entries in their staged form to one of the two
message buffers of ``message_stage``. ``commit_scheduler`` holds executions off and commits
a validated message through quote ports A and B of ``bank_crossbar`` into the ``slot_bank``
slices. It sends entries out of entry order across banks and in entry order within each
bank, chains a second waiting message into the commit, and hands the book records to
``book_egress`` in entry order.

Execution requests enter ``exec_pipeline``, which issues them through the crossbar's
execution port, checks the slot, and asks ``protection`` for the maker's window totals and
limits. The grant leaves at the north pins and the write-back goes back to the bank through
the crossbar. A trip goes from ``protection`` to ``trip_sequencer``, which sends the trip
event to the gateway and sweeps the banks with a row operation to every bank. Each bank
hands its deletes to ``book_egress``, which merges them with the commit records and the
rejects into the book-update stream.

The cycle of every signal between units is given in Pelmo-MMP units. The table below
gives the floorplan region of each unit.

.. list-table::
   :header-rows: 1

   * - unit
     - region
   * - ``exec_pipeline``, ``bank_crossbar``, ``commit_scheduler``, ``trip_sequencer``,
       ``quote_ingress``, ``book_egress``, ``protection``
     - hub between the bank fields, from the south edge to the north pins
   * - ``message_stage``
     - staging macros on the west side of the hub
   * - protection macros
     - against the back of the east bank field
   * - ``slot_bank``
     - fenced in the bank channels, beside the macro pins
   * - return multiplexer of ``bank_crossbar``
     - fenced on the hub point, the centre of the hub between the bank rows
   * - ``reset_sync``
     - next to ``rst_n`` at the south edge

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - area (um2)
     - access per execution
     - access per committed entry
   * - quote slots, 256 per bank
     - fakeram_256x128
     - 16
     - 16.72 x 84.0
     - 22,471.7
     - 1 read, 1 write if granted
     - 1 read, 1 write
   * - window snapshots and bucket series counts
     - fakeram_256x64
     - 4
     - 16.72 x 42.0
     - 2,809.0
     - 1 read, series moves queued
     - none
   * - cumulative counters
     - fakeregfile_64x64
     - 1
     - 8.36 x 28.0
     - 234.1
     - 1 read, 1 write
     - none
   * - limits
     - fakeregfile_64x64
     - 1
     - 8.36 x 28.0
     - 234.1
     - 1 read
     - none
   * - message staging
     - fakeregfile_64x64
     - 2
     - 8.36 x 28.0
     - 468.2
     - none
     - 1 write at ingress, 1 read at commit

At 16 banks the macros cover 26,217 um2, and at 12 banks 20,599 um2. The slot banks hold
86% of it.

Every macro has a single Liberty view, characterized at 0.7 V and 25 C, which is used at
every corner. Sign-off therefore applies a 10% derate to the macro instances, and every
figure that rests on the macro timing (read data 218 ps after the clock, setup and hold
50 ps) is an estimate. The signal pins lie on the left edge on M4 and the macros obstruct
M1 to M4 only. The kit's simulation models are not used, because the register file model
has the wrong ports and the RAM model ORs the written data into the word. The project's
own models are written from the LEF pins.

Bank count
----------

``NUM_BANKS`` is 16. The whole RTL was synthesized at 16 and at 12 banks (First synthesis
and the bank count). Sixteen banks give 58,673 cells, 15,934 of them registers,
17% over the estimate of 50,000 and well inside the size check. Twelve banks give 50,868
cells, about 1,951 fewer a bank, and come nearest to the estimate. The rate decides
against them. The workload run (``+test=workload``, 16 makers with quoted sizes of 500 to
1023) sustains 1.207 entries a cycle at 12 banks and 1.238 at 16 banks on the whole RTL,
and these figures hold for that workload only. On 64-entry messages on random slots from
64 makers, with sizes of 1 to 1023 and one granted execution every four cycles, a 12-bank
build sustains 1.18 to 1.19 entries a cycle (1.21 to 1.22 when the requests are refused)
and 16 banks sustain 1.235 to 1.247. The rate of 1.2 is therefore the figure at 16 banks,
and a 12-bank build meets at least 1.18. The frozen RTL gives 59,223 cells at 16 banks,
15,937 of them registers (run signoff-9).

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - cells
     - entries a cycle, workload run
   * - 12
     - 50,868
     - 1.207
   * - 13
     - not synthesized
     - 1.204
   * - 14
     - not synthesized
     - 1.232
   * - 16
     - 58,673
     - 1.238

Outline
-------

The outline is a 3:2 rectangle. Its core lies one margin inside the die on every side, and
the standard cells and macros fill the core at 52% at the floorplan:

.. math::

   A_{core} = \frac{A_{cell} + A_{macro}}{0.52}, \qquad
   (W - 2m)(H - 2m) = A_{core}, \qquad W = 1.5\,H

The floorplan script solves this from the synthesized netlist's cell area. It rounds the die
height to 0.54 um, so that the width stays on the 0.054 um site grid.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells in the netlist
     - 9,200.7 um2
   * - macros (16 banks, 4 snapshot and 4 register-file macros)
     - 26,217.0 um2
   * - core target at 52%
     - 68,111 um2
   * - core margin m
     - 2.16 um (8 rows)
   * - die (frozen)
     - 324.810 x 216.540 um (70,334 um2)
   * - core
     - 320.490 x 212.220 um (68,014 um2)

The outline was frozen at RTL freeze from the synthesized netlist of the frozen RTL. The
floorplan script still solves it from the netlist and stops when the result differs from
the frozen width and height.

Sustained rate
--------------

A 64-entry message at 1.2 entries a cycle must be handled in 53.3 cycles. Executions and
commits alternate, and up to two waiting messages commit back to back (Pelmo-MMP interface,
section Latency and rate). In steady state the workload keeps both staging buffers busy, so
the messages commit in pairs. The period T of a pair holds the execution service, the
turnaround from the last issue to the first commit operation, the two commits, the bank
stalls and the tail from the last commit operation to the last slot write.

Executions arrive at one every four cycles and are served at one a cycle, so the service
takes a quarter of the period and

.. math::

   T = \tfrac{4}{3}\,(t_{turn} + t_{commit} + t_{stall} + t_{tail})

.. list-table::
   :header-rows: 1

   * - part of a pair's period
     - cycles
   * - commit, 128 entries on quote ports A and B, two a cycle
     - 64
   * - turnaround, last issue at edge I, trip decision at I+4, commit from I+5, first
       pick at I+6
     - 6
   * - stalls and tail, the most that the target allows
     - 10.0
   * - period T at the target
     - 106.7
   * - stalls and tail at the measured rate of 1.240 (T = 103.2)
     - 7.4

The workload run (``+test=workload``) measures 1.240 entries a cycle at 16 banks in the
testbench's measurement window, and ``signoff run --only lock,design,bench`` reports it as
``quote_entries_per_cycle`` against the goal of 1.2. In this model that leaves 7.4 cycles a
pair for stalls and tail, inside the 10.0 allowed. At 12 banks the measured 1.207 leaves
9.5.

Three features of the scheduler keep stalls and tail small (Pelmo-MMP units, section
commit_scheduler).

- Entries leave out of entry order across banks. A window of 16 staged entries lets an
  entry for a free bank go ahead of older entries for a bank whose two credits are in use.
  A bank's credit comes back to the scheduler two edges after the bank writes the entry.
  A scheduler that sent the entries in entry order measured 0.77 entries a cycle on this
  workload.
- A second message that completes validation while the first one commits is chained into
  it, so the pair shares one turnaround.
- Requests issue again during the commit's tail to banks whose credits are all home, so
  the tail overlaps the next execution service.

The scheduler reads staging and computes the reciprocals before the commit starts, so the
commit operations go out back to back. Ingress takes a message in 33 beats and the
book-update stream carries its records in 32 beats, so neither limits the rate. Sweeps are
outside this budget.

Execution latency
-----------------

The execution pipeline is specified in Pelmo-MMP units, section Execution pipeline. A
request accepted in cycle k is captured in the port register at the edge that ends cycle k,
and its grant is on the port in cycle k+6.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - cycle after acceptance
   * - I-1
     - port
     - 1
   * - I
     - issue
     - 2
   * - I+1
     - bank
     - 3
   * - I+2
     - return
     - 4
   * - I+3
     - check 1
     - 5
   * - I+4
     - check 2 and grant
     - 6
   * - I+5
     - write-back
     - after the grant

Six cycles leave one spare against the 7-cycle target. The spare cycle can take a repeater
register on the spine where placed timing needs one, and every bank then takes the same
latency of seven cycles. The latency run (``+test=latency``) measures 6 cycles from every
bank.

The bank and return stages carry the longest wires. The budgets below were estimated
before placement at SS, with about 0.6 ps/um for a repeated M5 or M6 wire (BUFx4f every
100 um) and rounded figures for the kit's LVT cells.

.. list-table::
   :header-rows: 1

   * - bank stage, I to I+1
     - ps
   * - issue register, clock to output
     - 80
   * - bank decode and spine drivers
     - 60
   * - spine, about 250 um
     - 150
   * - slice input select
     - 40
   * - 5% derate on cells and wires
     - 17
   * - macro setup, 50 ps with the 10% derate
     - 55
   * - setup uncertainty
     - 28
   * - early macro clock, captured 60 ps sooner
     - 60
   * - total
     - 490
   * - slack at 941 ps (estimate)
     - 451

.. list-table::
   :header-rows: 1

   * - return stage, I+1 to I+2
     - ps
   * - macro clock to read data, 218 ps with the 10% derate
     - 240
   * - spine, about 200 um
     - 120
   * - crossbar select, 16 to 1
     - 80
   * - 5% derate on cells and wires
     - 10
   * - setup of the return register
     - 40
   * - setup uncertainty
     - 28
   * - early macro clock, launched 60 ps sooner
     - -60
   * - total
     - 458
   * - slack at 941 ps (estimate)
     - 483

The routed slacks of every bank's request, return and merge paths, with the early macro
clock, are given in Pelmo-MMP floorplan, section Banks. They are far below these
estimates, because the tightest request paths end in the slices' commit queues and the
merge path from a bank's read data to its own write data is not in the budget above. The
spine stages meet setup without the spare cycle.

Floorplan
---------

The floorplan is specified in Pelmo-MMP floorplan. This section gives its structure and
the sums that fix it.

Bank orientation
~~~~~~~~~~~~~~~~

Every macro is placed upright, in R0 or MY, and never turned by 90 degrees. In a FinFET
process every transistor gate must run in one direction, and a turned macro would put its
transistors across it. The abstract views hide this from DRC and LVS, so the floorplan
check holds the orientations instead (Pelmo-MMP design review, row R4).

The banks form mirrored pairs: an MY bank, a channel and an R0 bank, so that both pin
edges face the channel. Two pairs side by side and two banks high make the west field of
eight banks, and the east field is the same. The hub between the fields reaches from the
south edge to the north edge, so the crossbar, the execution pipeline and the execution
pins form one column.

Bank slices
~~~~~~~~~~~

Each bank's slice logic is fenced in the channel against its macro's pin edge, as high as
the macro and as wide as the slice's cells need at a fill of 50%. The free half takes the
buffers of placement and repair and the hold buffers on the macro inputs. Unfenced, the
placer drew the slices toward the hub, and the read-merge-write of a commit crossed the die
twice in one cycle (Placement at the slow corner). The return multiplexer has a fence of
its own on the hub point, so the read data crosses once, in the return stage.

.. list-table:: Channel width
   :header-rows: 1

   * - part
     - um
   * - two fences, 6.10 to 6.26 um each for 1,444 to 1,571 cells at 50%, and two halos
     - 14.47 to 14.69
   * - strip between the fences
     - 1.42 to 1.64
   * - channel
     - 16.112

Width and height
~~~~~~~~~~~~~~~~

The lower bank row sits on the south edge of the core, and the upper row 8.64 um above it,
which leaves a routing channel between the rows. The north band above the bank fields
holds the port registers and must be at least 30 um high.

.. list-table:: Height at 16 banks
   :header-rows: 1

   * - part
     - um
   * - south margin
     - 2.16
   * - lower bank row
     - 84.00
   * - seam between the bank rows
     - 8.64
   * - upper bank row
     - 84.00
   * - north band above the bank fields
     - 35.58
   * - north margin
     - 2.16
   * - die height
     - 216.54

.. list-table:: Width at 16 banks
   :header-rows: 1

   * - part
     - um
   * - west margin
     - 2.16
   * - west field, two pairs of 16.72 + 16.112 + 16.72, 0.128 apart
     - 99.232
   * - hub
     - 121.952
   * - east field
     - 99.232
   * - gap to the east core edge
     - 0.074
   * - east margin
     - 2.16
   * - die width
     - 324.810

At 12 banks the same derivation gives a die of about 280 x 187 um, whose two bank rows and
seam leave about 6 um for the north band, far less than its 30 um. A 12-bank outline would
need the band and the pin field designed again.

Bank positions
~~~~~~~~~~~~~~

Pair p holds banks 4p to 4p+3, the mirrored column first. Pairs 0 and 1 form the west field,
with pair 0 at the west edge, and pairs 2 and 3 the east field, with pair 3 at the east
edge. Banks are found by master name and generate index. Banks 6 to 9 lie nearest the
return multiplexer and banks 0, 1, 14 and 15 farthest from it. Pelmo-MMP floorplan, section
Banks, gives each bank's distance and routed slacks.

Other macros
~~~~~~~~~~~~

The four snapshot macros stand as one mirrored pair, two high, against the back of the east
field with a 10 um channel of their own. The counter and limit files stand west of them,
facing the hub centre. The two staging files stand on the west side of the hub, mirrored so
that their pins face the ingress logic. Every macro is kept 1.08 um from the rows on all
sides.

Pins
~~~~

The data interfaces are placed on the north edge on M5 by interface, from west to east:
the quote stream, the execution request and grant centred on the hub, the book update,
and the trip event at the east end. The 683 north pins lie 0.288 to 0.480 um apart, six to
ten M5 tracks. Within an interface the control bits come first and the data bits follow in
ascending order from west to east. The pin order was written at RTL freeze as Pelmo-MMP
pin order, a table generated from the floorplan by ``scripts/pin_order.py``, and ``make
pin-order`` fails on any layout whose pins differ from it.

``clk`` is at the centre of the south edge, with ``rst_n``, ``tick`` and ``scan_en`` beside
it. ``scan_in[i]`` and ``scan_out[i]`` stand on the south edge at the middle of the i-th
sixteenth of the core width, next to the chain that they serve.

Clocking
--------

One tree is built from ``clk`` at the south centre and balanced for the flops. The block
is one flat level, so there is no hierarchy to time flat. The window tick is a synchronous
pulse, timed as a data input on ``clk``, and no clock is derived from it.

.. list-table::
   :header-rows: 1

   * - target
     - value at SS
   * - insertion delay to the flops
     - 300 ps or less
   * - skew between flops
     - 40 ps or less
   * - port registers against the mean arrival
     - within 25 ps, at every corner
   * - macro clock pins against the flop mean
     - 60 ps early, within 15 ps
   * - slew at every clock pin
     - 60 ps or less

Sign-off wants the registers on port paths within 5% of the period (47 ps) or 30 ps of the
mean clock arrival. The port budgets count from the mean, so the port registers are held
to 25 ps, which meets the tighter of the two. The insertion target bounds the cost of the
5% derate, early and late, which takes about 10% of the part of the launch and capture
paths that they do not share. With 300 ps of insertion this stays under 30 ps. The slew
target is the sign-off limit at the typical corner, met at the slow corner.

The 28 clock pins of the 24 macros hang on a tree of their own, fed from ``clk`` beside the
flop tree's root, with delay cells ahead of its root that set its latency. They are clocked
about 60 ps ahead of the flops. Taps on the flop tree itself were tried first, but those within
reach of the banks lie low in the tree and gave only 10 to 33 ps. Paths into a macro then start
60 ps late against its 50 ps hold, which needs few hold buffers at FF even though the
offset shrinks there with the buffer delays. The read data gains the same 60 ps. The macro
clock pins are not gated, because the macros idle on their chip enable and a gate would
add delay to the early branch.

Gated branches (``clock_gate``, the kit's ICG cells) serve idle bank slices, message
staging, protection and the sweep, and the wide data registers that load under an enable.
Every gate's test enable is ``scan_en``, so every flop shifts in scan mode. A gate whose
branch holds flops with a reset has ``rst`` in its enable, so that those flops see the
reset edge. The port registers, the execution pipeline, the crossbar and the scheduler are
on free branches.

.. list-table:: Built tree of the signed-off layout
   :header-rows: 1

   * - figure
     - result
     - against the target
   * - insertion delay to the flops, mean (run signoff-9)
     - 323.0 ps (fast corner 194.4 ps)
     - 23 ps over
   * - port registers against the mean (run signoff-9)
     - within 22.8 ps (typical corner 24.6 ps, fast corner 25.9 ps)
     - met at SS and TT, 0.9 ps over at FF, within the sign-off limit of 47 ps
   * - slew at every clock pin, typical corner (run signoff-9)
     - 28.9 ps at most
     - met
   * - flop arrivals, earliest to latest, wires estimated after the tree
     - 313.4 to 337.6 ps (24.2 ps)
     - met
   * - macro clock pins against the flop mean, wires estimated after the tree
     - 54.9 to 63.3 ps early (fast corner 24.5 to 35.2 ps)
     - met
   * - leaf cluster span
     - 40 um at most
     - keeps the clock pin slew of a spread leaf under 60 ps at TT

The rows with estimated wires come from the clock tree stage of the same build, because
the sign-off command reports the mean and the port registers but not the spread of the
flops or the macro offsets. The insertion stays over its target because the gated branches
carry a tree of their own below each clock gate. The extra 23 ps cost about 2 ps of derate
on the paths that do not share the tree.

The tree uses LVT buffers (BUFx4f to BUFx12f, BUFx16f at the root) and no SLVT, so that the
SLVT share stays with the data paths. Clock nets are routed on M4 to M7, and their
parasitics before routing are estimated with M5's 19 ohm/um rather than the platform's
clock default of 51 ohm/um, which would make the tree builder over-buffer. The SDC is read
again after the tree is built, so that the port budgets count from the propagated mean.

Reset
-----

``rst_n`` passes through a two-stage synchronizer (``reset_sync``) whose flip-flops have no
asynchronous clear, so both its fall and its rise are synchronized and every reset output
changes only at a clock edge. The synchronizer drives ``rst_port`` to the flip-flops of
every ready and valid output, and ``rst`` to the rest of the logic one cycle later. The
ready and valid outputs therefore fall at a clock edge, the third or fourth after ``rst_n``
falls, one cycle before the logic resets, and a running neighbour never samples them while
they change (Pelmo-MMP design review, row R3). The times seen at the ports, and what a
reset drops, are given in Pelmo-MMP interface, section Reset.

``rst_n`` must stay low for at least 8 cycles. The length makes sure that at least one edge
finds every flop in reset together, whatever the start state.

.. list-table::
   :header-rows: 1

   * - part of the minimum length
     - cycles
   * - port flops cleared one edge ahead of the logic
     - 1
   * - one edge with every flop in reset
     - 1
   * - fall and rise of ``rst_n`` each sampled one edge late by the synchronizer
     - 2
   * - register stages that the layout may add to the reset distribution (none so far)
     - 2
   * - margin
     - 2
   * - minimum length
     - 8

After release, two initialization walks run at once. The trip sequencer clears every slot,
256 rows in every bank in lockstep, and protection clears every counter, snapshot and limit
word. Every maker starts disabled and the tick number at 0. The ready outputs rise together
when both walks end, unless a tick comes first (Pelmo-MMP interface, section Reset). The
four-state reset simulation sees them rise 265 cycles after ``rst_n`` rises, on the RTL and
on the routed netlist of run signoff-9 (Pelmo-MMP project checks), as the interface gives.

Scan
----

Every flop except the synchronizer's two becomes an SDFH scan flop. These cells have only
an inverting output, so values invert along a chain. The synchronizer's flops stay
non-scan, which keeps the scan multiplexer out of the path that resolves metastability
and leaves the reset under the control of ``rst_n`` during test.

The flops are swapped for scan flops after the floorplan and stitched into 16 chains by
location after global placement: sorted by x, cut into 16 strips of equal count, and run
up the west half and down the east half of each strip. The routed netlist of run signoff-9
has 15,935 scan flops, in chain 0 of 995 and chains 1 to 15 of 996. ``scan_en`` fans out to
every scan flop and clock gate, so it gets its own buffer tree. The chains shift at
100 MHz, and hold must be met at the fast corner in shift mode. The shift simulation
through every chain passes on the routed netlist (Pelmo-MMP project checks).

Power grid
----------

The standard cells take the rails on M1 and M2. Straps on M5 (vertical, 5.4 um pitch) and
M6 (horizontal, 5.4 um pitch) run over the whole core and over the macros, where M5 joins
the macros' M4 supply bars. Over the register files the M5 straps stand at 2.16 um. M7
carries a vertical strap under each M9 strap, 0.544 um wide, which takes 10% of its tracks.
M8 (horizontal) and M9 (vertical), at a pitch of 10.8 um for each net, carry only supply,
and the block's supply pins are on M9. Signals use M1 to M7. Pelmo-MMP floorplan, section
Power grid, gives every strap and via.

The static IR drop must stay within 3% per rail, which is 21 mV at the typical 0.7 V on
VDD and on VSS. The feed points of the analysis are the block's supply pins on M9. The
specification counts each macro at a fixed power:

.. math::

   P_{macro} = 16 \times 4.0 + 4 \times 2.5 + 4 \times 1.5 = 80\ \mathrm{mW}

which is 114 mA at 0.7 V. The sign-off adds these figures to the power of each macro's
Liberty view, and the standard cells add the power of the workload run's activity on the
final netlist. At the specification's figures alone a bank draws 2.85 uW/um2 over its own
area and a register file 6.4 uW/um2, against the block's average macro density of
1.23 uW/um2. With the Liberty power added a register file draws 7.5 mW (32 uW/um2), so
the largest drop appears at the register files.

.. list-table::
   :header-rows: 1

   * - share of the 21 mV
     - mV
   * - M8 and M9 from the supply pins
     - 8
   * - vias and the M5 and M6 straps
     - 6
   * - M1 and M2 rails and the macros' M4 pins
     - 7

This split is an estimate. The sign-off power grid check measured 188.3 mW on the
workload and a drop of 10.6 mV (1.51%) on VDD and 8.8 mV (1.25%) on VSS, both at the
staging files (run signoff-9). These figures rest on the macros' typical-only views and
are estimates.

Verification
------------

The ordering rules of the protocol (messages, commits, executions, trips, sweeps and
enabling) and the execution pipeline are checked on two Murphi models at the smallest size
at which requests collide (Protocol models). Both check clean, and every variant that
removes a stall or a forwarding path, or takes a disproved reading of the documents, stops
on its expected error. Their findings stand in the design review as rows M1 to M8.

The self-checking testbench compares every grant, book record and trip event with its
reference model. Its runs are listed in Pelmo-MMP design review against the cases that
they cover, and all of them pass in ``signoff run --only lock,design,bench``.

Speed grade
-----------

A faster version of the matching chip runs its core clock at 1.15 GHz and carries eight
instances of the speed grade ``pelmo_mmp_1150``. The speed grade is the repaired and
scrub-mended design (Repair), synthesized and laid out at a period of 870 ps. Its RTL is the copy of
the repair level ``pelmo_mmp_eco2``, unchanged. The outline, the pins, the 24 macros and the 16
banks are those of Release 1.3. The two grades run on different core clocks and never sit
in one chip. The speed grade therefore keeps the cell name ``pelmo_mmp``, which the locked
testbench instantiates.

.. list-table:: Targets of the speed grade
   :header-rows: 1

   * - target
     - value
     - checked by
   * - core clock
     - 870 ps (1.15 GHz) at SS, 0.63 V, 100 C, hold also at FF
     - sign-off timing
   * - clock uncertainty
     - setup 28 ps, hold 8 ps
     - sign-off timing
   * - derates
     - 5% early and late on cells and wires, 10% on the SRAM macros, as in the block
     - sign-off timing
   * - port budgets
     - the table below
     - sign-off timing
   * - static IR drop
     - within 3% per rail, with 4.33 mW per 256x128, 2.71 mW per 256x64 and 1.63 mW per
       64x64 macro, the block's figures scaled by 941/870
     - sign-off power grid
   * - outline
     - 324.810 x 216.540 um, the outline of Release 1.3, taken as given
     - sign-off die area, floorplan check
   * - starting utilization
     - at most 53.0%
     - floorplan check
   * - threshold voltage mix
     - SLVT at most 35% of cells
     - own check on the netlist

The modes, the 7-cycle grant, the sustained rate, the pins and the layers are the targets of
the block.

The clock structure is that of the block (Clocking). The port registers stay at the mean
clock arrival, within 5% of the period (43.5 ps), and the macros' own tree stays about 60 ps
ahead of the flops, because moving it would help the merge paths by what it takes from the
request paths that capture at the macro.

Each neighbour keeps its share of the period, rounded up to the next picosecond. The quote
stream's 470 ps of 941 become 470/941 x 870 = 434.5 ps, which rounds to 435 ps, and every
other port follows in the same way. The budgets count from the mean clock arrival at the
registers.

.. list-table:: Port budgets in functional mode
   :header-rows: 1

   * - interface
     - block at 941 ps
     - speed grade at 870 ps
   * - quote stream
     - 470 ps
     - 435 ps
   * - execution request
     - 380 ps
     - 352 ps
   * - grant or refusal
     - 420 ps
     - 389 ps
   * - book update
     - 380 ps
     - 352 ps
   * - trip event
     - 470 ps
     - 435 ps
   * - window tick
     - 470 ps
     - 435 ps
   * - scan chains
     - 470 ps
     - 435 ps

In shift mode the functional ports keep these budgets and the scan chains get 4 ns each way
of the 10 ns period, as in the block.

The outline is not solved again. It was solved at 52% for the netlist of Release 1.3 and is
now fixed. The speed grade's netlist is larger, and its starting utilization can only be 52%
or more. The bound of 53.0% keeps it inside the one-point tolerance that the released
floorplan check allows. At that bound the netlist may grow by about 2%:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - core
     - 68,014.4 um2
   * - cells and macros at 53.0% of the core
     - 36,047.6 um2
   * - macros (16 banks, 4 snapshot and 4 register-file macros)
     - 26,217.0 um2
   * - tap cells
     - about 310 um2
   * - standard cells allowed
     - about 9,521 um2
   * - standard cells in the repaired netlist
     - about 9,340 um2
   * - starting utilization, taps included
     - 52.73%

The floorplan, the macro positions and the pin field of Release 1.3 are kept, and the LEF
written from the speed grade's layout is byte for byte the LEF of Release 1.3. Pelmo-MMP
floorplan, section Speed grade, gives each bank's distance and slacks at 870 ps.

The ports of the speed grade behave as those of the repair level cycle for cycle. The grant
leaves 6 cycles after its request, 5.22 ns at 870 ps, and the rate per cycle is the same.
The repaired testbench runs at 870 ps from the level's design description.

A chain's two ends are port registers, which must stay within 43.5 ps of the mean arrival.
The speed grade takes them from flops that no clock gate drives (``scan_ends_ungated``),
since a gated branch can come out later than the mean after extraction.

Repair
------

Release 1.7 mends four faults of Release 1.4 that broke the interface: ticks lost while issue
was held, a chained or delayed message applied ahead of its first record, a tick in the
initialization walk that hung ``exec_req_ready``, and deletes of a disabled maker ahead of
the configuration's record (Pelmo-MMP design review, section Review of Release 1.6 as
landed). The changes lie in the commit scheduler and protection (Pelmo-MMP units) and stand
in ``eco/eco2.patch``, applied to the copy of ECO 1. They add registers, so the repair is laid
out again and not changed on the routed database: the level ``pelmo_mmp_eco2`` at 941 ps with
the block's own limits, in the outline of Release 1.3 taken as given under the bound of
53.0% above, and the speed grade at 870 ps. The targets are those of the block and of the
speed grade.

Release 1.8 mends the scrub, which stopped while a sweep row waited for the book stream to
take its deletes (Pelmo-MMP design review, section Review of Release 1.7 as landed). The
change lies in the slot banks, the crossbar and the trip sequencer (Pelmo-MMP units) and
stands in ``eco/scrub.patch``, applied after ``eco/eco2.patch``. It adds 130 registers, so
both levels are laid out again in the same way.

Status
------

RTL freeze is declared. The frozen outline is 324.810 x 216.540 um (70,334 um2), 3:2 with
its long edge north, and the pin order is that of Pelmo-MMP pin order. Later changes to
the RTL or the tests go in as patches of an ECO.

The bank count, the rate and the latency are measured (Bank count, Sustained rate,
Execution latency). The routed block passes the full sign-off from a clean checkout (Runs, run signoff-9): setup
+32.6 ps at SS and hold +7.7 ps at FF in both modes, static IR drop 1.51%, and no router,
DRC or LVS fault. Figures that rest on the typical-only macro views are estimates. The
stage budgets before placement, the IR split and the minimum reset length are derived.
