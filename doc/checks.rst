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

The checks were run on the placed netlist of the 16-bank block (69,818 standard cells).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures
   * - ``scan-check``
     - pass
     - 16 chains of 995 and 996 flops, 15,932 scan flops, 111 clock gates, 12 chains true
       and 4 inverted, about 2,060 bits compared on each
   * - ``reset-check``, RTL
     - fail
     - ``book_tlast`` unknown in all 286 checked cycles, readys up 265 cycles after
       ``rst_n`` rose
   * - ``reset-check``, netlist
     - fail
     - as on the RTL
   * - ``vt-check``
     - pass
     - SLVT 8.99%, LVT 15.14%, RVT 75.88%, 24 macros not counted
   * - ``check-floorplan``
     - pass
     - every item

``book_tlast`` comes from a register of ``book_egress`` that has no reset, so it stays
unknown until the first book record. The failure stands in the pending list of sign-off.
The threshold share must be measured again on the routed netlist, because the clock tree
and timing repair add cells.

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
