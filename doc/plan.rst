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
interface. The units and the signals between them are specified in Pelmo-MMP units.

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
       execution request every four cycles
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
message buffers of ``message_stage``. ``commit_scheduler`` holds executions off, commits a
validated message through quote ports A and B of ``bank_crossbar`` into the ``slot_bank``
slices, and hands its book records to ``book_egress``.

Execution requests enter ``exec_pipeline``, which issues them through the crossbar's
execution port, checks the slot, and asks ``protection`` for the maker's window totals and
limits. The grant leaves at the north pins and the write-back goes back to the bank through
the crossbar. A trip goes from ``protection`` to ``trip_sequencer``, which sends the trip
event to the gateway and sweeps the banks with a row operation to every bank. The deletes
leave on the book-update stream.

The cycle of every signal between units is given in Pelmo-MMP units. The table below
gives the floorplan region of each unit.

.. list-table::
   :header-rows: 1

   * - unit
     - region
   * - ``quote_ingress``, ``message_stage``
     - north band over the west banks, and the west side of the hub with the two staging
       macros
   * - ``exec_pipeline``
     - hub, port and grant registers at the north pins, issue and return registers at the
       crossbar
   * - ``bank_crossbar``
     - hub centre line, spines into the four bank channels
   * - ``slot_bank``
     - bank channels, next to the macro pins
   * - ``protection``
     - east side of the hub with the snapshot, counter and limit macros
   * - ``commit_scheduler``, ``trip_sequencer``
     - hub
   * - ``book_egress``
     - north band over the east banks
   * - ``reset_sync``
     - south edge, next to ``rst_n``

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - area (um²)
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

At 16 banks the macros cover 26,217 um², and at 12 banks 20,599 um². The slot banks hold
86% of it.

Every macro has a single Liberty view, characterized at 0.7 V and 25 C, which is used at
every corner. Sign-off therefore applies a 10% derate to the macro instances, and every
figure that rests on the macro timing (read data 218 ps after the clock, setup and hold
50 ps) is an estimate. The signal pins lie on the left edge on M4 and the macros obstruct
M1 to M4 only. The kit's simulation models are not used, because the register file model
has the wrong ports and the RAM model ORs the written data into the word. The project's
own models are written from the LEF pins.

Outline
-------

The outline is a 3:2 rectangle at 52% starting utilization, counted against the die area:

.. math::

   A = \frac{A_{macro} + A_{cell}}{0.52}, \qquad W = \sqrt{1.5\,A}, \qquad H = \frac{W}{1.5}

.. list-table::
   :header-rows: 1

   * - banks
     - macro area (um²)
     - cell area (um²)
     - die area (um²)
     - width x height (um)
   * - 16
     - 26,217
     - 7,500 (placeholder)
     - 64,840
     - 312 x 208
   * - 12
     - 20,599
     - 7,500 (placeholder)
     - 54,037
     - 285 x 190
   * - chosen count
     - from the first synthesis
     - from the first synthesis
     - from the first synthesis
     - from the first synthesis

The cell area of 7,500 um² is a placeholder. The synthesized cell area comes from the first
synthesis, whose run record gives it, and the outline is derived again from that figure.
The width and height are rounded up to whole micrometres and then snapped to the row and
site grid. The core, 2 um inside the die, is then at 53.7% at 16 banks. The outline is
fixed at RTL freeze.

Sustained rate
--------------

A 64-entry message at 1.2 entries a cycle must be handled in 53.3 cycles. Executions and
commits alternate, and up to two waiting messages commit back to back (Pelmo-MMP interface,
section Latency and rate). In steady state the workload keeps both staging buffers busy, so
the messages commit in pairs. The period T of a pair holds the execution service, the
turnaround from the last issue to the first commit operation, the two commits, and the
tail from the last commit operation to the last slot write.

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
   * - bank stalls with two credits a bank, 2 x 2.3 (estimate)
     - 4.6
   * - turnaround, last issue at edge I, write-back at I+5, first commit operation at I+6
     - 5
   * - tail, last commit operation to last slot write (estimate)
     - 3.4
   * - execution service, 25.7 requests at one a cycle
     - 25.7
   * - period T
     - 102.7
   * - rate, 128 / T
     - 1.25 entries a cycle

The margin over two budgets of 53.3 cycles is 4.0 cycles, or 3.9% of the rate. The service
of 25.7 cycles stays under the bound of 32. The stall and tail figures come from a queue
model of the bank credits over 20,000 random 64-entry messages. In it, a bank takes a
commit operation two cycles after it is sent, reads and writes it in two cycles, and
returns the credit so that it can be used at the edge after the read.

The budget rests on two conditions.

- A credit is usable at the edge after its bank reads the operation. One edge later, the
  stalls rise to 5.1 cycles a message and the rate falls to 1.16.
- A second message that completes validation while the first one commits joins it. If only
  messages that wait when the first commit starts were paired, the pairs would break up and
  the rate would fall to about 1.1 (a rough model of ingress, staging and the scheduler).

The scheduler reads staging and computes the reciprocals during the turnaround, so the
commit operations go out back to back. Ingress takes a message in 33 beats and the
book-update stream carries its records in 32 beats, so neither limits the rate.

The margin can be widened in two ways. The executions after a commit can issue from the
edge after the last commit operation, to banks with no commit operation queued or in
progress. With two credits a bank the last slot write lands at most five edges after the
last commit operation, so their grants still follow it. This removes the tail and gives
1.30. The first commit operation can also go out at I+5, because the write-back crosses
the spine in the cycle before and lands at I+5, and the operation reaches its bank one
edge later.

At 12 banks the stall estimate is 4.1 cycles a message and the rate 1.19, below the target.
A 12-bank build needs either the early issue after a commit (1.24) or three credits a bank
(0.4 stall cycles a message, 1.30). The workload run measures the rate
(``FIGURE quote_entries_per_cycle``). Sweeps are outside this budget.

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
latency of seven cycles.

The bank and return stages carry the longest wires. The estimates below are at SS, with
about 0.6 ps/um for a repeated M5 or M6 wire (BUFx4f every 100 um) and rounded figures for
the kit's LVT cells.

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

The spine stages are therefore not expected to need the spare cycle. Check 2 is bound by
logic rather than wire (forwarding of the youngest older execution's totals, the window
totals and the limit compare), which is why the units chapter splits the protection work
over check 1 and check 2. Its figure comes from the first synthesis.

Floorplan
---------

Bank orientation
~~~~~~~~~~~~~~~~

Every macro is placed upright, in R0, R180, MX or MY, and never turned by 90 degrees. In a
FinFET process every transistor gate must run in one direction, and a turned macro would
put its transistors across it. The abstract views hide this from DRC and LVS, so the
floorplan check holds the orientations instead (Pelmo-MMP design review, row R4).

The banks form mirrored pairs. The west bank of a pair is MY and the east bank R0, so
their pin edges face a shared channel of about 10 um, which holds the two bank slices.
Two pairs side by side and two rows high make a group of eight banks on the west side, and
the same group lies on the east side. The hub between the groups reaches the north edge,
so the crossbar, the execution pipeline and the execution pins form one column.

Width and height
~~~~~~~~~~~~~~~~

A pair is 16.72 + 10 + 16.72 = 43.44 um wide. The pairs of a group abut at their pinless
edges, and the rows abut at the macros' pinless top and bottom edges. The core margin and
the macro halos are 2 um.

.. list-table::
   :header-rows: 1

   * - width, 16 banks
     - um
   * - core margins, 2 x 2
     - 4.0
   * - west group, 2 x 43.44
     - 86.9
   * - halos between the groups and the hub, 2 x 2
     - 4.0
   * - hub
     - 130.2
   * - east group, 2 x 43.44
     - 86.9
   * - die width
     - 312.0

.. list-table::
   :header-rows: 1

   * - height, 16 banks
     - um
   * - core margin, south
     - 2.0
   * - lower bank row
     - 84.0
   * - upper bank row
     - 84.0
   * - halo above the banks
     - 2.0
   * - north band, pin field and port registers
     - 34.0
   * - core margin, north
     - 2.0
   * - die height
     - 208.0

The bank groups take 173.8 um of the 312 um width, which leaves 138.2 um between them and
130.2 um of hub inside the margins and halos. The north band holds between 1,000 and 1,300
port flops, depending on the skid buffers of the outputs, in about 5,900 um² over the
groups, and the hub is open beneath the execution pins.

At 12 banks each group holds three pairs. Two pairs fill the lower row and one pair sits in
the upper row at the inner position. The outer upper position is left to logic.

.. list-table::
   :header-rows: 1

   * - 12 banks
     - width (um)
     - height (um)
   * - core margins
     - 4.0
     - 4.0
   * - bank groups
     - 173.8
     - 168.0
   * - halos
     - 4.0
     - 2.0
   * - hub or north band
     - 103.2
     - 16.0
   * - die
     - 285.0
     - 190.0

The banks set a lower bound on the height of 174 um plus the north band. With a band of
10 um the 12-bank die must be at least 184 um high, whatever the synthesized area.

Bank positions
~~~~~~~~~~~~~~

Even banks lie in the west group and odd banks in the east group. Within a group, bank
number b takes position b/2 in this order: lower inner pair (MY, then R0), upper inner
pair, lower outer pair, upper outer pair. The 12-bank build then leaves the upper outer
pairs empty.

The crossbar lies on the hub's centre line (x = 156 um) at 62 um above the south die edge,
which is midway between the farthest read data pins of the two rows (2 um and 122.6 um).
The read data pins take the lowest 36.6 um of a macro's pin edge, the write data the next
36.6 um and the address and controls the top 5 um. The issue and return registers sit at
the crossbar, and the port-to-issue and check-to-grant stages carry the 145 um to the north
pins.

The wire from the crossbar to a pin of a bank is estimated as

.. math::

   d = |x_{crossbar} - x_{channel}| + |y_{crossbar} - y_{pin}| + \frac{w_{channel}}{2}

with the channel centres at 23.7 and 67.2 um from the west die edge (and their mirror
images in the east group).

.. list-table::
   :header-rows: 1

   * - position
     - banks (west, east)
     - read data, farthest bit (um)
     - address, controls and write data, farthest pin (um)
   * - lower inner
     - 0, 2 and 1, 3
     - 154
     - 117
   * - upper inner
     - 4, 6 and 5, 7
     - 154
     - 201
   * - lower outer
     - 8, 10 and 9, 11
     - 197
     - 161
   * - upper outer
     - 12, 14 and 13, 15
     - 198
     - 245

These distances are estimates. The floorplan note gives each bank's placed distance and
the worst slack on its request and return paths.

Other macros
~~~~~~~~~~~~

The two staging macros are placed upright on the west side of the hub, near the quote
stream registers. The four snapshot macros and the counter and limit macros are placed
upright on the east side of the hub, with their pin edges toward the hub centre. Every
macro has a 2 um halo.

Pins
~~~~

The data interfaces are placed on the north edge by interface, from west to east: the quote
stream over the west group and the west part of the hub, the execution request and the
grant over the hub centre, the book update over the east part of the hub and the east
group, and the trip event at the east end. The 683 north pins lie about 0.45 um apart on
average, which is about nine M5 tracks. Within an interface the pins follow the book's bit
order, which is written at RTL freeze as a generated table with its generator and held
from then on.

``clk`` is at the centre of the south edge, with ``rst_n``, ``tick`` and ``scan_en`` beside
it. ``scan_in`` and ``scan_out`` are spread along the south edge under the hub, each pair
next to the chain that it serves.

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

The 24 macro clock pins are fed from a branch that leaves the trunk earlier than the flop
leaves, so they are clocked about 60 ps ahead of the flops. Paths into a macro then start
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

The tree uses LVT buffers (BUFx4f to BUFx12f, BUFx16f at the root) and no SLVT, so that the
SLVT share stays with the data paths. Clock nets are routed on M5 and M6, and their
parasitics before routing are estimated with M5's 19 ohm/um rather than the platform's
clock default of 51 ohm/um, which would make the tree builder over-buffer. The SDC is read
again after the tree is built, so that the port budgets count from the propagated mean.

Reset
-----

``rst_n`` passes through a two-stage synchronizer (``reset_sync``) on both edges, so every
reset output changes only at a clock edge. The synchronizer drives ``rst_port`` to the
flops of every ready and valid output, and ``rst`` to the rest of the logic one cycle later.
The ready and valid outputs therefore fall at a clock edge one cycle before the logic
resets, and a running neighbour never samples them while they change (Pelmo-MMP design
review, row R3). The times seen at the ports, and what a reset drops, are given in
Pelmo-MMP interface, section Reset.

``rst_n`` must stay low for at least 8 cycles. The length makes sure that at least one edge
finds every flop in reset together, whatever the start state.

.. list-table::
   :header-rows: 1

   * - part of the minimum length
     - cycles
   * - port flops cleared one edge ahead of the logic
     - 1
   * - register stages that the layout may add to the reset distribution
     - 2
   * - one edge with every flop in reset
     - 1
   * - fall and rise of ``rst_n`` each sampled one edge late by the synchronizer
     - 2
   * - margin
     - 2
   * - minimum length
     - 8

After release, initialization walks clear every slot (256 rows in every bank at once) and
every counter, snapshot and limit word. Every maker starts disabled and the tick
number at 0. The ready outputs stay low until both walks end, at most 400 cycles after
``rst_n`` rises.

Scan
----

Every flop except the synchronizer's two becomes an SDFH scan flop. These cells have only
an inverting output, so values invert along a chain. The synchronizer's flops stay
non-scan, which keeps the scan multiplexer out of the path that resolves metastability
and leaves the reset under the control of ``rst_n`` during test.

The flops are swapped for scan flops after the floorplan and stitched into 16 chains by
location after a first global placement, with chain lengths within one flop of each other.
``scan_en`` fans out to every scan flop and clock gate, so it gets its own buffer tree. The
chains shift at 100 MHz, and hold is met at the fast corner in shift mode. A shift
simulation through every chain on the final netlist checks them.

Power grid
----------

The standard cells take the rails on M1 and M2. Straps on M5 (vertical) and M6
(horizontal) run over the whole core and over the macros, where they reach the macros' M4
power pins. M8 (horizontal) and M9 (vertical) carry the block's supply, and the block's
supply pins are on M9. Signals stay on M1 to M7.

The static IR drop must stay within 3% per rail, which is 21 mV at the typical 0.7 V on
VDD and on VSS. The feed points of the analysis are the block's supply pins on M9. The
macros count at the specification's powers:

.. math::

   P_{macro} = 16 \times 4.0 + 4 \times 2.5 + 4 \times 1.5 = 80\ \mathrm{mW}

which is 114 mA at 0.7 V. The standard cells add the power of the workload run's activity
on the final netlist. A bank draws 2.85 uW/um² over its own area, more than twice the
block's average macro density of 1.23 uW/um², so the straps over the bank groups carry the
densest current.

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

This split is an estimate. The sign-off power grid check measures the drop.

Status
------

RTL freeze is not yet declared. At RTL freeze the outline's width, height and area and the
pin order are entered here and held from then on.

Every figure in this chapter is derived, not measured. The outline rests on a placeholder
cell area. The stage budgets, distances, stall counts and IR split are estimates, and the
stage budgets rest on the typical-only macro view. No synthesis, placement, timing or
simulation result has been entered yet.
