Pelmo-MMP project checks
========================

The sign-off command judges timing, the layout, the power grid, equivalence and the
testbench. A few targets of the specification lie outside it, and the project checks them
with scripts of its own: the scan chains by a shift simulation, the control outputs after
reset by a four-state simulation, the share of SLVT cells, and the floorplan rules.
``make own-checks`` runs all of them, and ``make signoff`` runs it after the sign-off
command. Each check ends with a ``PASS`` or ``FAIL`` line, and a failure makes its make
target fail. A missing netlist, model or tool, a line of the netlist that cannot be read, a
crash or a report without its final verdict line is a failure.

The scan, reset and threshold checks read the netlist named by ``CHECK_NETLIST``. It is the
placed netlist (``build/flow/place.v``) until a routed netlist exists, and the routed one
from then on. The floorplan check reads the placed DEF. The gate-level simulations take
cell models written from the slow-corner Liberty, without delays, and the project's own
models of the SRAM macros. Tap, filler and decap cells have no model, so the netlist is
written without them. The simulator and its options are described in ``tools/``.

Scan shift
----------

``make scan-check`` first traces the chains in the netlist (``scripts/scan_chains.py``). A
chain starts at ``scan_in[i]`` and goes through buffers and inverters to the scan input of
the next scan flop, from its ``QN`` to the next, and must end on ``scan_out[i]``. The trace
fails on a fork, a break, a loop, a chain that ends on another output, and a scan flop on no
chain. The chain lengths must add up to the number of scan flops in the netlist. Full scan
is checked at the same time: every flip-flop and latch must be a scan flop, except the two
stages of the reset synchronizer (``u_reset_sync.sync_first`` and ``sync_second``). Every
scan flop and every clock gate must take ``scan_en`` at its ``SE`` pin through buffers only.
The trace writes the length of each chain and its polarity, which is the number of flops
plus the number of inverters, modulo 2, because each scan flop stores the complement of its
scan input.

The shift simulation (``scripts/scan_shift_tb.sv``) then runs the netlist from an unknown
state with ``scan_en`` high and ``clk`` at 100 MHz for three times the longest chain plus 64
cycles. Each chain gets a single one, a run of zeros longer than the longest chain, and then
alternating bits, one cycle later than the chain before it. After every rising edge, each
``scan_out[i]`` must equal the bit that entered its chain as many edges before as the chain
is long, inverted where the chain inverts. The comparison starts once the first bit can
arrive, so a chain that is shorter, longer, stuck or of the other polarity fails on its own
output. Functional inputs are idle and ``rst_n`` is high.

Reset
-----

``make reset-check`` runs ``scripts/reset_tb.sv`` on the RTL and on the netlist. Every
register starts unknown and every other input is idle, with ``book_tready`` and
``trip_ready`` high. ``rst_n`` is low from the start for 8 cycles of ``clk`` at 941 ps,
the minimum length in the interface's Reset section, and then rises. From the fourth rising
edge after ``rst_n`` falls, each control output is sampled in the middle of every cycle:

.. list-table::
   :header-rows: 1

   * - output
     - required from the fourth edge on
   * - ``quote_tready``, ``exec_req_ready``
     - known, low until they rise together, high from then on
   * - ``exec_grant_valid``, ``book_tvalid``, ``trip_valid``
     - known and low, since no traffic is offered
   * - ``book_tlast``
     - known

The readys must rise within 400 cycles of the rise of ``rst_n``, the interface's bound.
The run goes on for 16 cycles after they rise. It prints each fault with the number of
cycles in which it was seen and the first edge at which it was seen.

Threshold mix
-------------

``make vt-check`` counts the standard cells of the netlist by threshold, from the suffix of
each cell name (``_R``, ``_L``, ``_SL``). Tap cells, filler and decap cells and the SRAM
macros are not counted, because they hold no logic. The check
fails when the SLVT cells are more than 35% of the counted cells, the specification's limit,
and on a cell of any other name. The count is by instances, not by area.

Floorplan
---------

``make check-floorplan`` (``flow/checks.tcl``) reads the placed DEF and checks the outline,
the utilization at the floorplan stage, macro orientation, the keep-outs around the macros,
pin edges and order, the routing layers that the flow uses and the layers of the block pins,
and the chains by a structural trace. It runs in continuous integration as well.

Targets and their checks
------------------------

.. list-table::
   :header-rows: 1

   * - target of the specification
     - checked by
   * - clock of 941 ps at SS, hold at FF, uncertainty, port delays
     - sign-off (slack, corners, sdc)
   * - scan shift at 100 MHz
     - sign-off (slack in the shift mode) for timing, ``scan-check`` for function
   * - full scan and clock gating
     - ``scan-check`` (every flop on a chain, every clock gate's test enable on ``scan_en``)
   * - grant within 7 cycles from every bank, 1.2 quote entries per cycle
     - testbench latency and workload runs, sign-off goals
   * - 3:2 outline with the long edge north, 52% starting utilization
     - ``check-floorplan``
   * - pin edges and bit order, macro orientation and keep-outs
     - ``check-floorplan``
   * - M1 to M7 for signals, M8 and M9 for power
     - ``check-floorplan`` (flow settings and block pins), sign-off routing (routed wires)
   * - static IR drop within 3% per rail
     - sign-off (ir)
   * - SLVT at most 35% of cells
     - ``vt-check``
   * - no control output unknown after reset
     - ``reset-check``

Two checks of the statement of work have nothing to act on. The block is one flat level, so
there is no timing across a hierarchy. The constraints set no slew limit on clock paths, so
the clock slew is judged against Liberty's limits by the sign-off electrical check. A limit
added later with ``set_max_transition -clock_path`` needs a check of its own on the routed
layout.

Results
-------

The checks were run by ``make signoff`` from a clean checkout of commit 1808fbd (run
signoff-9) on the routed netlist of route-6 (``build/flow/pelmo_mmp.v``, 80,773 standard
cells and 24 macros) and its final DEF.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``check-floorplan``
     - pass
     - utilization 52.53% on the floorplan, every item of the placed design, and the five
       planted faults each fail their item
   * - ``pin-order``
     - pass
     - the final DEF matches Pelmo-MMP pin order, and the swapped copy fails
   * - ``scan-check``
     - pass
     - 16 chains of 995 and 996 flops, 15,935 scan flops, 111 clock gates, 15 chains true
       and chain 0 inverted
   * - ``reset-check``, RTL
     - pass
     - control outputs checked in 286 cycles, readys up 265 cycles after ``rst_n`` rose,
       2 cycles with an unknown output before the fourth edge
   * - ``reset-check``, netlist
     - pass
     - as on the RTL
   * - ``vt-check``
     - pass
     - SLVT 8.03%, LVT 13.71%, RVT 78.26% of 80,773 cells, 24 macros not counted

Faults
------

Each check was seen to fail on a bad input. ``tests/cases/netlist_faults.py`` writes a
faulty copy of a good netlist, and ``tests/cases/vt_slvt_heavy.v`` is a small netlist with
too many SLVT cells. A fault is written and checked by two commands, for example::

    python3 tests/cases/netlist_faults.py scan_clock build/flow/place.v build/checks/faults/scan_clock.v
    make scan-check CHECK_NETLIST=build/checks/faults/scan_clock.v

.. list-table::
   :header-rows: 1

   * - bad input
     - fault
     - check
     - result
   * - ``scan_clock``
     - the first flop of chain 7 loses its clock
     - ``scan-check``
     - the trace passes, and the simulation fails chain 7 with 2,057 of 2,057 bits wrong
   * - ``scan_drop``
     - the first flop of chain 7 is cut out of the chain
     - ``scan-check``
     - the trace fails with one scan flop on no chain, and lengths that add up to 15,931
       of 15,932
   * - ``reset_hold``
     - the ``trip_valid`` register keeps its power-up value
     - ``reset-check``
     - the netlist run fails with ``trip_valid`` unknown in all 286 cycles
   * - ``vt_slvt_heavy.v``
     - 4 SLVT cells of 10, with a tap and a filler cell
     - ``vt-check``
     - fails at 40.00%, which would read 33% if the tap and filler were counted

Grant latency by bank
---------------------

The latency run of the testbench (``+test=latency``) quotes two slots in every bank, rows
3b+1 and 255-b of bank b, and sends one request at a time on each side of each slot, each
after the port and the pipeline are idle. It prints one line a bank with the longest of its
four latencies (``LATENCY bank 5 cycles 6``), counted from the cycle in which the request
is accepted to the cycle in which its grant is on the port. The run fails when a bank
exceeds the specification's 7 cycles, and also when any uncontended grant takes other than
the 6 cycles that the interface states.

.. list-table:: Uncontended grant latency, cycles
   :header-rows: 1

   * - bank
     - RTL, run tb_mut/final
     - routed netlist, run signoff-9
   * - 0
     - 6
     - 6
   * - 1
     - 6
     - 6
   * - 2
     - 6
     - 6
   * - 3
     - 6
     - 6
   * - 4
     - 6
     - 6
   * - 5
     - 6
     - 6
   * - 6
     - 6
     - 6
   * - 7
     - 6
     - 6
   * - 8
     - 6
     - 6
   * - 9
     - 6
     - 6
   * - 10
     - 6
     - 6
   * - 11
     - 6
     - 6
   * - 12
     - 6
     - 6
   * - 13
     - 6
     - 6
   * - 14
     - 6
     - 6
   * - 15
     - 6
     - 6

The RTL column is the output of ``+test=latency`` in ``signoff run
signoff/pelmo_mmp.toml --only lock,design,bench,mutants,coverage --out build/tb_mut/final``.
The routed netlist column comes from the netlist runs of run signoff-9 (``gatesim``,
``final/test=latency``), the clean-checkout sign-off of route-6. Each of its four starts (three
random and all ones) printed 6 cycles for every bank and passed.

Testbench mutants
-----------------

The sign-off command's mutant check draws 30 mutants over all modules and 20 in control
logic, and the testbench must catch 26 and 14 of them. Draws 11 and 12, and then draw 13,
were taken to find where the bench was weak, and their survivors were answered with cases
and bench rules written from the interface and the units chapter. Draw 14 is held out, and
no test was written against it.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - run
     - role
   * - 11, before
     - 24 of 30 (80%)
     - 15 of 20 (75%)
     - ``build/tb_mut2/seed11``
     - tests written against it
   * - 11
     - 26 of 30 (87%)
     - 15 of 20 (75%)
     - ``build/tb_mut2/seed11``
     - tests written against it
   * - 12, before
     - 24 of 30 (80%)
     - 15 of 20 (75%)
     - ``build/tb_mut2/seed12``
     - tests written against it
   * - 12, second pass
     - 25 of 30 (83%)
     - 15 of 20 (75%)
     - ``build/tb_mut2/seed12``
     - tests written against it
   * - 12
     - 26 of 30 (87%)
     - 15 of 20 (75%)
     - ``build/tb_mut3/seed12``
     - tests written against it
   * - 13, before
     - 24 of 30 (80%)
     - 17 of 20 (85%)
     - ``build/tb_mut/seed13``
     - held out then, tests written against it since
   * - 13
     - 27 of 30 (90%)
     - 17 of 20 (85%)
     - ``build/tb_mut2/seed13``
     - tests written against it
   * - 14, second pass
     - 25 of 30 (83%)
     - 15 of 20 (75%)
     - ``build/tb_mut2/seed14``
     - held out
   * - 14
     - 25 of 30 (83%)
     - 15 of 20 (75%)
     - ``build/lead_seed14``
     - held out, run again on the final bench
   * - default
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - ``build/tb_mut3/final``
     - its survivors answered before draw 11

Each run is ``signoff run signoff/pelmo_mmp.toml -j 4 --only lock,design,bench,mutants``
with ``--seed N`` and ``--out build/tb_mut2/seedN``, and the default draw adds ``coverage``
with ``--out build/tb_mut2/final``. The last case below was added afterwards, and draw 12
and the default draw were run again with it into ``build/tb_mut3``. The rows marked before were run on the bench as it
stood before the cases below, with the same command and folder, which the later run then
emptied. The row of draw 13 before comes from the earlier pass, in
``build/tb_mut/seed13``. The run of the default draw also gives coverage of 1,204 of 1,204 lines and 472 of
472 branches (100%). The command reports 5.04 seconds of simulation for the eleven bench runs together
(figure ``rtl_simulation_s``), against the 40 seconds allowed.

Earlier cases added for the survivors of draws 11 and 12 are these:

- every header type one bit away from 1 or 2, and every reserved bit of both headers and of
  both entry lanes set alone, each rejected with its reason (``validation``)
- two configurations back to back with a mass quote and requests of the second maker
  behind them, and configurations that meet a tick (``ordering``, ``window``)
- a request sent with the tick that moves bucket 0 out of the window (``window``)
- makers one bit apart that take over each other's slots in every bank, makers whose
  percentage limit lies one below and at the exact planned total, entries of one message
  that meet in one bank, and every slot of the block held by nine makers at their series
  limits across ticks, a walk, scrub rows and two rounds of quotes by the same owner
  (``slots``)
- most delete beats of the sweep run must carry two records (``sweep``)

The cases of this pass are these:

- the sustained rate of 1.2 entries a cycle must hold in each of three windows of 4,000
  cycles (about 80 messages each), not only over the whole run (``workload``)
- two ticks with no configuration between them, with executions of maker 63 between
  them that must still count after the second tick walk (``latency``)
- beats whose two entries go to one bank, a share of them on one hot bank so that blocked
  entries fill most places of the commit window, with every slot executed afterwards
  (``slots``)
- the walk of a disabled maker whose emptied slots hold records, against bursts of
  executions on one bank at random. This case had tripped its maker at the series limit
  before the walk, so the walk wrote nothing. It now executes 480 slots, under the limit
  of 511, and checks that neither maker trips (``slots``)
- the configuration pairs with the requests at every delay from 0 to 11 cycles after the
  second record, and one more request after the walk of a tripped maker (``ordering``)
- the walk of a disabled maker against runs of two or three refused executions after a
  free cycle, on each bank in turn, so that every bank holds a walk write for two cycles or
  more (``slots``)

Some survivors change no output, and the bench cannot catch them. They still count against
the bars, since the command did not try them for unused differences on a design of this
size. The reasons below come from reading the RTL, and none was proved.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no output changes
   * - read condition of ``fakeram_256x128`` stuck at 1 (draw 11, banks 0 and 5)
     - The macro then also loads its read data on write and idle cycles. Every bank slice
       uses the read data only in the cycle after a read, for an execution, a commit or a
       walk row.
   * - ``ce_in`` stuck at 1 in the write condition of ``fakeram_256x64`` (draw 11)
     - Protection raises a snapshot macro's write enable only together with its chip
       enable.
   * - load enable of the staging address and data registers of ``quote_ingress`` stuck at
       1 (draw 11)
     - The registers then change while the staging write enable, registered from the same
       condition, is low, so every write still takes the values of its own beat.
   * - test enable of the size capture gate of ``commit_scheduler`` stuck at 1 (draw 11)
     - The gate stays open, and the size registers are read only in the cycle after a
       landing, when they hold the same value either way.
   * - chip enable of a bank macro stuck at 1 outside every operation (draw 12, bank 0)
     - The macro then reads at idle cycles, and no unit uses read data after an idle
       cycle.
   * - valid bit of the write-back image stuck at 1 (draw 12)
     - Only granted executions write back, and their slot is always valid.
   * - reset of ``slot_seen`` in ``quote_ingress`` inverted (draw 13)
     - The flag only remembers reason 4 from an earlier beat, and with 16 banks every bank
       field names a bank, so reason 4 never applies. The bench cannot build the block
       with fewer banks.
   * - ``ready_enable`` without the trip sequencer's ``init_done`` (draw 13)
     - The readys may rise a few cycles before the initialization walk ends. Every maker is
       then disabled, so every request is refused with status 1 before its slot counts,
       and a commit waits for ``sweep_quiet`` in any case.
   * - ``hold_load`` cut off in bank 4 (draw 11, control)
     - A merge write that meets an access is then neither written nor held, and the bank
       slice starts the same operation again from its read.

The survivors that can change an output and that the bench does not catch yet are these:

- draw 11: ``!cfg_done`` stuck at 1 in ``config_accept``. Protection then takes the same
  configuration again in its own done cycle and applies it a second time about nine
  cycles later. This changes the state only if the maker trips before the second
  application ends, and issue resumes only after the configuration record has left the
  pins. The configuration pairs of ``ordering``, with requests at every delay from 0 to 11
  cycles, did not reach that window.
- draw 12: ``restart`` cut off in bank 9, and bit 0 of ``credit[bank]`` inverted in
  ``credit_one``. The first needs an execution's write-back to the slot
  that a walk row is merging, which only a scrub of an expired record can meet, and no case
  aims at it in every bank. The second lets a bank with no credit take a third operation,
  and no case fills that bank's FIFO before the third one arrives.
- draw 13: ``hold_done`` stuck at 0 in ``walk_done`` of bank 14. A walk row of bank 14 that
  is held behind an execution then never completes, but no case held a walk write in that
  bank.
- draw 14, held out: ``ce_in`` stuck at 1 in the write condition of a snapshot macro (the
  reason given above for draw 11 applies), the condition ``!first_found`` in
  ``book_egress`` stuck at 0, bit 1 of ``occupied & same_as_odd`` stuck at 1 in the
  scheduler's ``same_older``, bit 0 of the constant in ``settle_count != 2'd3`` of
  ``cfg_valid`` inverted, and bit 105 of ``u_protection.base_totals`` stuck at 0. The
  final bench still leaves these five, so draw 14 stays at 25 of 30. They have not been
  answered, and no draw 15 has been held out.

Draws 11, 12 and 13 and the default draw pass both bars. The held-out draw 14 reaches
25 of 30 over all modules on the final bench, one short of the bar, and passes in
control logic.

The bench first held walks to a bound of 2,100 cycles from the last join, which counted
8 cycles a row and left out the book-update stream. It failed on ``+test=sweep`` with
1,074 deletes still to come 2,260 cycles after the last join, in the walk of maker 61,
whose slots fill 15 banks of every row. Each row then needs eight beats of the stream and
about 12 cycles in all. ``+test=window +cycles=80000`` failed with 41 deletes still to come
2,165 cycles after the join, in a walk slowed by executions on the rows ahead of it. The
interface now derives the bound from the stream's two records a beat (16 cycles a row,
4,200 cycles a walk), and the bench judges it in every run, counting pauses for commits and
``book_tready`` but not for executions. All eleven runs pass with it
(``signoff run signoff/pelmo_mmp.toml --only lock,design,bench``, out folder
``build/lead_bench``).

Limits of the checks
--------------------

The simulations have no delays, so they show function and not timing. The shift simulation
covers shifting only: no capture cycle and no test patterns are run, and the order of the
flops along each chain is not judged. The reset simulation covers one reset from power-up
with idle inputs and checks only the control outputs. Resets in mid-traffic, resets from a
random two-state start and the data outputs are covered by the testbench and by the gate-level
runs of sign-off. Four-state simulation is pessimistic at gates with an unknown input, so an
unknown output that the reset check reports can be one that silicon would not show, and
each must be traced to its register before it is waived.
