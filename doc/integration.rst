Pelmo-MMP integration
=====================

``pelmo_mmp`` is one flat hard block of 324.810 x 216.540 um, and the chip places eight
instances of it, one per group of underlyings. Each instance has one clock, ``clk``, at
941 ps. Every data interface leaves through the north edge, toward the order book, and
the clock, reset, tick and scan pins stand on the south edge. Signals use M1 to M7, and
the supply pins are on M9. The figures in this chapter come from run signoff-9, ``make signoff`` from a
clean checkout of commit 1808fbd, which gave SIGNOFF PASS, unless another run is named.

Views
-----

``make handoff-eco2`` and ``make handoff-1150`` build the views of the two levels in use from
their routed databases and collect them, with the constraints and the pin order, in
``build/handoff_eco2`` and ``build/handoff_1150``. The hand-off stops unless the
sign-off report named by ``SIGNOFF_OUT`` is SIGNOFF PASS and judged the same GDS, and its
manifest gives the commit, the state of the work tree and the checksum of every file.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
   * - layout
     - ``pelmo_mmp.gds``
     - the final DEF streamed with the kit's cell layouts
   * - netlist
     - ``pelmo_mmp.v``
     - the routed netlist, without tap and filler cells
   * - parasitics
     - ``pelmo_mmp.spef``
     - extraction of the routed database with the kit's RC rules
   * - abstract
     - ``pelmo_mmp.lef``
     - the routed database, pins on their layers and every layer obstructed over the
       outline
   * - timing
     - ``pelmo_mmp_slow.lib``, ``pelmo_mmp_typical.lib``, ``pelmo_mmp_fast.lib``
     - the routed database with its SPEF and the functional constraints, one corner a
       session
   * - constraints
     - ``pelmo_mmp_func.sdc``, ``pelmo_mmp_shift.sdc``
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``, which place the port
       budgets at the mean clock arrival through the sign-off's SDC helper
   * - constraints, resolved
     - ``pelmo_mmp_func_written.sdc``, ``pelmo_mmp_shift_written.sdc``
     - both modes' constraints as ``make written-sdc`` reads them on the final database
       with its extracted wires, every budget's reference register named, for a chip flow
       without that helper. One register serves both corners, where sign-off takes the
       one nearest the mean at each corner, so a written budget differs from sign-off's
       by that register's distance from the corner's mean, which the target prints (see
       Release 1.8).
   * - pin order
     - ``pin_order.rst``
     - Pelmo-MMP pin order

Each Liberty view is written in a session of its own, because with several corners loaded
every view takes the slow corner's clock-to-output. The session reads the corner's cell
libraries and a copy of ``constraints/func.sdc`` without its ``set_driving_cell`` line,
since the neighbour's driving cell would otherwise count into every input arc. The views
hold the functional mode only, so ``scan_en`` is held at 0 and has no arc. Times are in ps
and capacitances in fF.

The SRAM macros have no layout in the kit. They stand in the GDS as empty cells of their
master names (``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_64x64``), and the
block's DRC and LVS took them as their LEF pins. The chip's merge must supply their
layouts.

The LEF and the three Liberty views are also committed in ``views/`` and renewed from a
build by ``make views-commit``. The sign-off's rebuilt check holds the committed copies to
the views of the build that it judges, the Liberty figures within 1%. Run signoff-9 compared them and found them equal.

Pins
----

Every signal pin is a rectangle on M5, 0.024 um wide and 0.5 um deep from the die edge, on
an M5 track (offset 0.012 um, pitch 0.048 um). M5 runs vertically, so the chip's wires
reach the pins straight from the north or the south. Pelmo-MMP pin order gives every pin
in its order from west to east, and ``make pin-order`` fails on a layout that differs from
it.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - pins
     - x (um)
     - pitch (um)
   * - north
     - quote stream
     - 259
     - 6.300 to 130.140
     - 0.480
   * - north
     - execution request
     - 66
     - 141.180 to 169.260
     - 0.432
   * - north
     - grant
     - 33
     - 169.692 to 183.516
     - 0.432
   * - north
     - book update
     - 259
     - 193.788 to 292.860
     - 0.384
   * - north
     - trip event
     - 66
     - 302.220 to 320.940
     - 0.288
   * - south
     - scan chains 0 to 7
     - 16
     - 11.580 to 152.988
     - 1.2 within a pair
   * - south
     - ``rst_n``, ``tick``, ``clk``
     - 3
     - 159.996 to 162.396
     - 1.2
   * - south
     - ``scan_en``, scan chains 8 to 15
     - 17
     - 163.596 to 313.212
     - 1.2 within a pair

Within each interface the control bits come first and the data bits follow in ascending
order. ``clk`` lies at 162.396 um, on the M5 track nearest the middle of the south edge.

Supply and top layers
---------------------

The supply pins are the block's M9 straps, 30 for ``VDD`` and 30 for ``VSS``. Each is
1.6 um wide and runs from 2.151 um to 214.389 um in y. The straps alternate at a pitch of
10.8 um for each net, ``VSS`` centred at 4.16 um plus a multiple of 10.8 um and ``VDD``
2.8 um east of it. Below them the block's own grid takes M8 and part of M7.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch for each net (um)
     - extent
   * - M9, supply pins
     - vertical
     - 1.6
     - 10.8
     - x 3.36 to 320.96, y 2.151 to 214.389
   * - M8
     - horizontal
     - 1.6
     - 10.8
     - x 3.36 to 320.96, y 3.36 to 212.96
   * - M7
     - vertical, under the M9 strap of the same net
     - 0.544
     - 10.8
     - the core

The LEF obstructs every layer from M1 to M9 over the whole outline, so the chip routes no
signal and draws no strap across the block. It feeds the block through the M9 pin shapes,
from above through V9 or with M9 straps of its own that continue the block's straps at
the same x positions. The block's M8 and M9 shapes stay at least 2.15 um inside the
outline, so a chip strap beside the block needs only the deck's ordinary spacing.

Keep-out
--------

The floorplan designs no halo outside the outline. Every cell of the block lies inside its
core, 2.16 um from the die edge, and nothing of the block lies outside the die. The chip
must keep these clear:

- the M5 tracks in front of each pin field, from the pin outward, for the 683 north wires
  at 0.288 to 0.480 um and the 36 south wires
- M8 and M9 over the block, which its grid takes whole
- every other layer over the block, which the LEF obstructs

The output loads of the port budgets assume 40 um of M5 from a pin to the neighbour's first
cell (see Port budgets). The channel in front of the north edge therefore holds the
neighbour's port cells within that distance.

Clock
-----

``clk`` drives one tree for the 15,937 registers and a second, earlier tree for the 28 clock
pins of the 24 macros. The port budgets count from the mean clock arrival at the block's
registers. The chip's tree should therefore deliver ``clk`` to the block's pin one mean
insertion delay ahead of the clock at the neighbours' registers.

.. list-table:: Insertion delay from the ``clk`` pin
   :header-rows: 1

   * - figure
     - SS (0.63 V, 100 C)
     - TT
     - FF
   * - mean arrival at the registers
     - 323.0 ps
     - 240.4 ps
     - 194.4 ps
   * - port registers, most distant from that mean
     - 22.8 ps
     - 24.6 ps
     - 25.9 ps
   * - earliest and latest arrival in the Liberty view, both edges, 20 ps input slew
     - 234.4 to 348.5 ps
     - 179.5 to 274.6 ps
     - 146.7 to 231.6 ps

The sign-off clocks check allows the 1,302 port registers 47.05 ps (5% of the period) from
the mean, and every port register is within that at every corner. The range of the Liberty
views spans every clock pin, those of the clock gates and of the macros included. The
macros' own tree clocks them about 60 ps ahead of the register mean at SS. The slew at
every clock pin is at most 28.9 ps at TT, against the limit of 60 ps. The ``clk`` pin's
input capacitance is 3.71 fF.

Port budgets
------------

Each port delay of the specification is the neighbour's share of the cycle, counted from
the mean clock arrival at the block's registers. Minimum delays are 0, so the neighbour's
data must not change before that mean clock arrival. The budgets assume the neighbour's
driver and load that ``signoff/pelmo_mmp.toml`` gives every port.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - direction
     - outside (ps)
   * - quote stream
     - ``quote_tvalid``, ``quote_tdata``, ``quote_tlast``, and ``quote_tready`` out
     - in
     - 470
   * - execution request
     - ``exec_req_valid``, ``exec_req_data``, and ``exec_req_ready`` out
     - in
     - 380
   * - grant
     - ``exec_grant_valid``, ``exec_grant_data``
     - out
     - 420
   * - book update
     - ``book_tvalid``, ``book_tdata``, ``book_tlast``, and ``book_tready`` in
     - out
     - 380
   * - trip event
     - ``trip_valid``, ``trip_data``, and ``trip_ready`` in
     - out
     - 470
   * - window tick
     - ``tick``
     - in
     - 470
   * - scan chains, functional mode
     - ``scan_in``, ``scan_out``
     - in, out
     - 470
   * - scan chains, shift mode
     - ``scan_in``, ``scan_out``
     - in, out
     - 4,000

.. list-table:: Neighbour at every port
   :header-rows: 1

   * - item
     - value
   * - driver of every input, ``clk`` included
     - ``BUFx4_ASAP7_75t_R``
   * - load on every output
     - 7.4 fF, the input of a ``BUFx4_ASAP7_75t_R`` and 40 um of M5 (derived in Pelmo-MMP
       timing constraints)

The worst setup slack at an output is +111.5 ps at SS (``book_tdata[172]``). The paths
from the input ports are padded to a hold margin of 12 ps in the layout's ECO stage,
because they hold by the neighbour's driver and wire alone, so the worst hold slack of the
block, +7.7 ps at FF, lies on a scan hop inside it. The functional ports keep their budgets in shift mode, and
``rst_n`` has none (see Reset).

Port timing
-----------

.. include:: port_timing.rst

Reset
-----

``rst_n`` is asynchronous and active low. It passes a two-stage synchronizer on both edges,
so the chip can assert and release it at any time without timing it to ``clk``. It must
stay low for at least 8 cycles of ``clk``, and ``clk`` must run meanwhile, because every
reset of the block acts at a clock edge.

.. list-table::
   :header-rows: 1

   * - output
     - during reset
     - after ``rst_n`` rises
   * - ``quote_tready``, ``exec_req_ready``
     - low from the third or fourth rising edge after ``rst_n`` falls
     - low until both initialization walks end, then high together from the 265th rising
       edge after the rise (the 266th when its first sample is metastable)
   * - ``exec_grant_valid``, ``book_tvalid``, ``trip_valid``
     - low from the third or fourth rising edge after ``rst_n`` falls
     - low until there is traffic
   * - ``book_tlast``
     - low from the same edge
     - meaningful only with ``book_tvalid``
   * - data outputs (``exec_grant_data``, ``book_tdata``, ``trip_data``)
     - not defined
     - meaningful only with their valid output

The rest of the logic resets one cycle after the ready and valid outputs fall. A reset
drops every accepted request whose grant has not been transferred, every uncommitted quote
packet, and every book record, trip event and grant not yet transferred. Every maker starts
disabled and the tick number at 0. A transfer in the first cycle after the readys rise is
served normally. A tick that comes before the readys rise holds ``exec_req_ready`` low until
its walk ends (Pelmo-MMP interface, section Reset). The four-state reset simulation on the
routed netlist of run signoff-9 saw the readys rise 265 cycles after ``rst_n`` rose, and no
control output unknown from the fourth edge on.

The block can be reset alone, but the gateway and the book cannot tell its reset from a
long tick walk. The chip must reset the gateway's quote stream and the book's copy of the
block's slots together with the block, or tell them of the reset, so that the first beat
after the readys rise is a header and the book holds no quote of the block.

Window tick
-----------

``tick`` is a one-cycle pulse synchronous to ``clk``, with the outside budget of 470 ps.
The pin drives ``port_close`` into the ``exec_req_ready`` flip-flop and the scheduler's tick
state in the same cycle, and that path is timed against the budget. Ticks must be at least
2,048 cycles apart. A tick in cycle t closes the window's current bucket for every request
accepted after cycle t, and ``exec_req_ready`` is low from cycle t+1 until the tick's walk
ends. With no other tick waiting, and with issue held neither by the trip event queue
(``trip_ready``) nor by a commit that waits for ``book_tready``, the walk ends at most 400
cycles after cycle t. Ticks that come while issue is held are counted and walked in turn.
No clock is derived from ``tick``.

Scan
----

Every flip-flop except the two stages of the reset synchronizer is an SDFH scan flop, and
every clock gate's test enable is ``scan_en``, so every scan flop shifts. The chains shift
at 100 MHz with ``scan_en`` high, from ``scan_in[i]`` to ``scan_out[i]``. SDFH has only an
inverting output (QN), so the value inverts at every flop along a chain.

.. list-table:: Chains of the routed netlist
   :header-rows: 1

   * - chains
     - flops
     - from ``scan_in[i]`` to ``scan_out[i]``
   * - 0
     - 995
     - inverted
   * - 1 to 15
     - 996 each
     - true

The shift mode (``constraints/shift.sdc``) clocks ``clk`` at 10,000 ps and gives the
tester and the chip's scan routing 4,000 ps of ``scan_in`` and ``scan_out`` each way. Its
setup slack is +890.9 ps at SS, and hold equals that of the functional mode at every
corner. ``scan_en`` is held by case analysis in both modes and has no timing arc in the
views, so it is not timed. It reaches the scan enable pins through a buffer tree that
design repair builds, so the chip should switch it with ``clk`` stopped, or at least one
shift period (10,000 ps) before the first shift edge and after the last one.

The shift simulation through all 16 chains passed on the routed netlist with ``rst_n``
high. Capture cycles, test patterns and shifting with ``rst_n`` low were not simulated.

Power
-----

The sign-off power of the workload run, at TT with the activity of the final netlist, is
188.3 mW, 269 mA for each rail at 0.7 V. The macros count at the power of their Liberty
views with the specification's figure added for each (4.0 mW a 256x128, 2.5 mW a 256x64
and 1.5 mW a 64x64).

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - clock tree
     - 5.4
   * - registers
     - 9.5
   * - combinational cells
     - 9.5
   * - macros, Liberty views
     - 83.9
   * - macros, specification's figures
     - 80.0
   * - total
     - 188.3

The specification allows a static drop of 3% a rail. The drops of the chip and the block
add, so the block's own share is given here.

.. list-table:: Static drop, fed at the 30 M9 pins of each net
   :header-rows: 1

   * - rail
     - block's worst drop
     - at
     - left to the chip's grid
   * - ``VDD``
     - 10.6 mV (1.51%)
     - ``u_message_stage.u_even.ram``
     - 10.4 mV (1.49%)
   * - ``VSS``
     - 8.8 mV (1.25%)
     - ``u_message_stage.u_odd.ram``
     - 12.2 mV (1.75%)

The chip's grid must keep its own drop down to the block's M9 pins within the share in the
last column, at every pin, because the block's figure assumes an ideal supply on all 30
pins of each net.
Current density in the block's grid was not judged.

Release 1.4
-----------

Release 1.4 adds grant status 5 (Pelmo-MMP interface, section Execution request and grant). The order book
must read status 5 as a refusal of a tripped maker and keep such a maker out of trading until
the exchange's review enables it again, and must read status 1 as a refusal of a maker that
is only disabled. A book that treats every nonzero status as a refusal keeps working, but
cannot tell the two apart. Nothing else changes at the boundary: the pins, the pin order,
the 6-cycle grant, the trip event and the book-update stream are those of Release 1.3.

``make handoff-eco1`` collects the views of Release 1.4 in ``build/handoff_eco1``, with a
manifest that names the level, the commit and the sign-off verdict. The LEF is byte for byte
that of Release 1.3, and the hand-off stops if it differs. The Liberty views of Release 1.4
are committed in ``views/eco1``. They differ from those of Release 1.3 in the cell area
(38,215.746 against 38,215.659 um2, the added AO21) and by at most 0.54 ps in the arcs of
``clk``, ``tick``, ``exec_req_valid``, ``scan_in[6]`` and ``exec_grant_data[29:16]``, whose
wires were extracted again beside the new cell. The port timing of Release 1.3 still holds.

Release 1.8
-----------

Release 1.8 hands over two levels, both of the repaired and scrub-mended RTL:
``pelmo_mmp_eco2`` for the chip at 941 ps and the speed grade ``pelmo_mmp_1150`` at 870 ps.
Releases 1.3 and 1.4 are no longer handed over. The pins, the pin order, the LEF, the grant
status codes, the 6-cycle grant, the trip event and the book-update stream are those of
Release 1.4. What a neighbour sees changes only where Releases 1.4 and 1.7 broke the
interface:

- ticks that come while issue is held by ``trip_ready`` or by a stalled ``book_tready`` are
  all counted, and ``exec_req_ready`` stays low until the last of their walks ends;
- an execution is ordered by its grant against a message's first book record also when
  the message is chained or its record waits behind deletes;
- a tick after a reset and before the readys rise holds ``exec_req_ready`` low until its
  walk ends, at most 137 cycles after ``quote_tready`` rises (Pelmo-MMP interface, section
  Reset);
- the deletes of a disabling configuration follow its kind 4 record;
- a row is scrubbed at every tick also while ``book_tready`` holds a sweep's deletes, so a
  series record older than the window is never counted in it (Release 1.8).

``make handoff-eco2`` collects the views of the 941 ps level in ``build/handoff_eco2``, its
Liberty views are committed in ``views/pelmo_mmp_eco2``, and its LEF is byte for byte the
committed LEF of Release 1.3. The written constraints of both levels name a reference
register within 0.1 ps of the layout tool's mean arrival at both corners. The chip's tree
should deliver ``clk`` to the block's pin one mean insertion delay ahead of the clock at the
neighbours' registers.

.. list-table:: Insertion delay of ``pelmo_mmp_eco2`` from the ``clk`` pin, run signoff-46
   :header-rows: 1

   * - figure
     - SS (0.63 V, 100 C)
     - TT
     - FF
   * - mean arrival at the registers
     - 293.3 ps
     - 216.6 ps
     - 174.3 ps

The 1,312 port registers lie within 14.9 ps of the mean, against the 47.1 ps that the
sign-off clocks check allows.

Speed grade
-----------

The faster chip, with its core clock at 1.15 GHz, carries eight instances of the speed grade
``pelmo_mmp_1150``. It is the mended function of Release 1.8 laid out for ``clk`` at 870 ps,
in the same outline and with the same pins, supply pins and keep-out. Its LEF is byte for
byte the committed LEF of Release 1.3, and ``make handoff-1150`` stops if it differs. The
ports behave as those of ``pelmo_mmp_eco2`` cycle for cycle. The grant is on the port 6 cycles
after its request is accepted, 5.22 ns at 870 ps. The two grades never share a chip. The
speed grade keeps the cell name ``pelmo_mmp``, and its Liberty views stand in a folder of
their own.

.. list-table:: Views of the speed grade
   :header-rows: 1

   * - view
     - where
   * - layout, netlist, parasitics
     - ``pelmo_mmp.gds``, ``pelmo_mmp.v`` and ``pelmo_mmp.spef`` of ``build/1150/flow``
   * - abstract
     - ``views/pelmo_mmp.lef``, the LEF of Release 1.3
   * - timing, SS, TT and FF
     - committed in ``views/pelmo_mmp_1150/``, renewed by ``make views-commit-1150``
   * - constraints by mode
     - ``constraints/pelmo_mmp_1150/func.sdc`` and ``shift.sdc``

``make handoff-1150`` collects these views, both modes' resolved constraints and the pin
order in ``build/handoff_1150``. Its manifest names the level, the commit, the state of the
work tree, the sign-off run and its verdict, and the checksum of every file, and the
hand-off stops unless that run is SIGNOFF PASS on the same GDS.

The port budgets count from the mean clock arrival at the block's registers, as in the
block, with the neighbour's driver and load unchanged.

.. list-table:: Port budgets of the speed grade
   :header-rows: 1

   * - interface
     - direction
     - outside (ps)
   * - quote stream, and ``quote_tready`` out
     - in
     - 435
   * - execution request, and ``exec_req_ready`` out
     - in
     - 352
   * - grant
     - out
     - 389
   * - book update, and ``book_tready`` in
     - out
     - 352
   * - trip event, and ``trip_ready`` in
     - out
     - 435
   * - window tick
     - in
     - 435
   * - scan chains, functional mode
     - in, out
     - 435
   * - scan chains, shift mode
     - in, out
     - 4,000

The chip's tree should deliver ``clk`` to the speed grade's pin one mean insertion delay
ahead of the clock at the neighbours' registers, as for the block.

.. list-table:: Insertion delay of the speed grade from the ``clk`` pin
   :header-rows: 1

   * - figure
     - SS (0.63 V, 100 C)
     - TT
     - FF
   * - mean arrival at the registers
     - 311.1 ps
     - 232.8 ps
     - 189.4 ps

The figures come from sign-off run signoff-47 on the layout of run grade-6. The flow's own
estimate after the clock tree was 317.2 ps at SS and 193.2 ps at FF. The 1,312 port
registers lie within 23.0 ps of the mean, against the 43.5 ps (5% of the period) that the
sign-off clocks check allows. The macros' own tree clocks them
51 to 57 ps ahead of the register mean in the flow's estimate at SS. The reset and the tick
are those of the block, counted in cycles of ``clk``, and the chains shift at 100 MHz as in
the block.

Estimates
---------

The SRAM macros have one Liberty view, characterized at 0.7 V and 25 C, which serves every
corner with a derate of 10%. The figures that rest on it are estimates:

- every timing path that starts or ends at a macro, among them the bank paths of Pelmo-MMP
  floorplan;
- the macros' power, and with it the total power and both static drops above.

The extraction uses one set of RC rules at every corner, so the wire parasitics are the
same at SS, TT and FF, and the corners differ in their cells alone. The port registers
are flip-flops and the clock tree has no macro on it, so the port timing, the insertion
delays and the port-register skew do not rest on the macro views.
