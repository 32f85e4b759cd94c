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
scan flop and every clock gate must take ``scan_en`` at its ``SE`` pin through buffers, or
through inverters in even number (the kit's ``INV`` and clock inverter ``CKINVDC`` cells).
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

The readys must rise within 400 cycles of the rise of ``rst_n``. The exact edge that the
interface gives is judged by the testbench.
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

Equivalence of the final netlists
---------------------------------

The sign-off command proves the final netlist equal to the synthesized one and compares it
with the RTL partly by random simulation. ``make signoff`` therefore also proves each
level's final netlist equal to its own RTL with the equivalence checker, with ``scan_en``
held at 0 and the scan outputs left out: ``make equivalence-final`` for Release 1.3 and
``make equivalence-final-eco1`` for the ECO 1 level, each guided by its level's synthesis
stages. Only a verdict of equivalent passes, so a proof that runs out of time fails.

``make equivalence-mismatch`` runs the same proof on the final netlist of Release 1.3
against the patched RTL of ECO 1, which must not pass. The two differ only after a maker has
tripped, hundreds of cycles after reset, and the proof ends without an answer at its time
budget of 1,200 seconds. The check takes a verdict of not equivalent or no answer as the
expected failure, and fails on a pass, a refused job or a checker that could not run.

Since that pair ends without an answer, it does not show that the proof finds a difference.
``make equivalence-planted`` therefore copies the final netlist of Release 1.3 and swaps two
inputs of one gate (``scripts/plant_difference.py``). The script follows ``exec_req_ready``
back through its output buffer and inverter to the port register, and from the register's
data pin through any hold buffer to the AOI21 cell that drives it, and swaps that cell's
inputs A1 and B. It fails if the path holds any other
cell or the gate's cell has no listed pair. The proof of the copy against the RTL must end
not equivalent (exit 1) with a counterexample in the checker's report, which names the port
and the cycle at which it differs. A pass, no answer or a report without a counterexample
fails. On the final netlist of Release 1.4 the copy differed at ``exec_req_ready`` in frame
17 of the counterexample, which counts the 8 cycles of reset, after a proof of about two
minutes (``build/equivalence_final/planted`` of the Release 1.4 build).

Assertions
----------

The RTL of the levels in use holds eight immediate assertions, in the slot banks, the commit
scheduler and the trip sequencer (six in Release 1.3). The sign-off command runs the
testbench in Verilator without them, so ``make bench-eco2`` and ``make bench-1150`` run the
twelve bench runs of each level in the project's simulator, which fails a run on a failed
assertion. Both run in continuous integration and
in ``make signoff``, and take about 20 seconds each. ``make bench-assertion-planted`` copies
the RTL, changes the slot banks' first assertion so that every execution read violates it
(``tests/cases/assertion_planted.patch``), and requires the ``latency`` run to fail on that
assertion. It runs in continuous integration.

Levels in use
-------------

``make signoff`` runs the scan, reset, threshold, floorplan and pin-order checks on the final
netlist and DEF of the repair at 941 ps (``make own-checks-eco2``) and of the speed grade
(``make own-checks-1150``), with the repaired RTL in the RTL view of the reset check. The
floorplan check of both judges the utilization against the bound of 53.0% and fails on the
floorplan grown by ``tests/cases/utilization_grown.tcl``.

``make eco2-bench-before`` builds the repaired testbench with the RTL of ECO 1 and runs each
of the repair's cases alone (``tick_queue``, ``commit_order``, ``config_order``,
``reset_tick``). Each must fail with the message of its fault: a grant with the trip bit
where the window has let the old bucket go, a grant of status 2 or a commit of a tripped
maker's message, a delete ahead of the disabling configuration's record, and
``exec_req_ready`` still low after a tick in the initialization walk. A run that passes, or
fails with another message, fails the target. On the repaired RTL the same runs pass, and
the target then fails every one of them, as seen once with its file list pointed at the
repaired RTL. It runs in continuous integration and in ``make signoff``.

``make scrub-bench-before`` runs the held part of ``+test=scrub_stall`` on the RTL of the
repair before the scrub mend (``build/eco2/repair``) twice. With the RTL's assertions the run
must fail at the scrub count's assertion in the trip sequencer, and on a copy without that
assertion it must end with the case's own failure at slot B's grant (``slot B after 512
ticks``, trip bit expected), as a gate-level run would see the fault. Pointed at the mended
RTL the target fails at its first run, as seen once. ``make scrub-bench`` runs both parts of
the case alone on the mended RTL, the part with a sweep row held and the part without, and
requires BENCH PASS. Both run in continuous integration and in ``make signoff``.

The checks of ECO 1 (``make eco1-bench-frozen``, the metal ECO and ``make released-defs``)
run at commit 23493ee, where the ECO 1 level is built.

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
cells and 24 macros) and its final DEF. They ran again, with the same results and figures, in the
clean-checkout runs signoff-11, signoff-14, signoff-16 (commit c9db74b) and signoff-19
(commit 64b1f09), whose final DEF is the same file.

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

Speed grade
-----------

``make own-checks-1150`` runs the same checks on the speed grade ``pelmo_mmp_1150``: the
floorplan check on its floorplan and placed design, the others on its routed netlist
(``build/1150/flow/pelmo_mmp.v``) and final DEF, with the repaired RTL in the RTL view of
the reset check. ``make signoff`` runs it after the sign-off command. The floorplan check judges the utilization against the level's bound of 53.0% in
place of 52% within one point, and runs once more on a floorplan grown by about 300 um2 of
cells (``tests/cases/utilization_grown.tcl``), which must fail that item.

.. list-table:: Own checks of the levels in use, in the clean checkout of signoff-50 and 51
   :header-rows: 1

   * - check
     - ``pelmo_mmp_eco2``
     - ``pelmo_mmp_1150``
   * - ``check-floorplan``
     - pass, 52.60% at the floorplan, the grown floorplan fails at 53.04%, the five planted
       faults each fail their item
     - pass, 52.75%, the grown floorplan fails at 53.19%, the five planted faults fail
   * - ``pin-order``
     - pass
     - pass
   * - ``scan-check``
     - pass, 16 chains of 1,004 or 1,005 flops shift through on the routed netlist
     - pass, the same
   * - ``reset-check``, RTL and netlist
     - pass, readys up 265 cycles after ``rst_n`` rose
     - pass, the same
   * - ``vt-check``
     - pass, SLVT 10.25% of 81,129 cells
     - pass, SLVT 12.31% of 80,535 cells
   * - ``eco2-bench-before``
     - each of the four cases fails on the RTL of ECO 1 with its fault's message
     - the same RTL and cases
   * - ``scrub-bench-before``, ``scrub-bench``
     - the scrub case fails on the repair's RTL at the assertion and at slot B's grant, and
       both its parts pass on the mended RTL
     - the same RTL and case

The speed grade's constraints set no slew limit on clock paths either (no
``set_max_transition -clock_path``), so the statement of work's check of clock-path slew on
the final layout does not apply to it, and the sign-off electrical check judges the clock
slew against Liberty's limits.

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
logic, and the testbench must catch 26 and 14 of them. Draws 11 to 20 were taken to find
where the bench was weak. Each of draws 13 to 21 was first run as a held-out draw, against
which no test had been written, and the survivors of draws 13 to 20 were then answered with
cases and bench rules written from the interface and the units chapter. Draw 21 is the last
held-out draw, and it passes both bars. The benches of Release 1.5 and their results stand in
Cases and proofs of Release 1.5, at the end of this section.

.. list-table:: Each draw when first held out
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - run
   * - 13
     - 24 of 30 (80%)
     - 17 of 20 (85%)
     - ``build/tb_mut/seed13``
   * - 14
     - 25 of 30 (83%)
     - 15 of 20 (75%)
     - ``build/tb_mut2/seed14``
   * - 15
     - 24 of 30 (80%)
     - 19 of 20 (95%)
     - ``build/lead_mut/old/seed15``
   * - 16
     - 23 of 30 (77%)
     - 14 of 20 (70%)
     - ``build/lead_mut/pass2/seed16``
   * - 17
     - 27 of 30 (90%)
     - 12 of 20 (60%)
     - ``build/lead_mut/r11/seed17``
   * - 18
     - 27 of 30 (90%)
     - 12 of 20 (60%)
     - ``build/lead_mut/b36/seed18``
   * - 19
     - 25 of 30 (83%)
     - 17 of 20 (85%)
     - ``build/lead_mut/b1b/seed19``
   * - 20
     - 25 of 30 (83%)
     - 18 of 20 (90%)
     - ``build/lead_mut/c9d/seed20``
   * - 21
     - 26 of 30 (87%)
     - 18 of 20 (90%)
     - ``build/lead_mut/seed21``

The run folders of the earlier passes (``build/tb_mut``, ``tb_mut2``, ``tb_mut3``,
``tb14``, and ``build/lead_mut/old``, ``pass2``, ``r11``, ``b36`` and ``b1b``) were later
removed to free disk, and their figures stand as recorded here.

The final bench, of commit f6357c0, gives these results:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - run
     - role
   * - default
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - ``build/lead_mut/final``
     - survivors answered before draw 11
   * - 11
     - 26 of 30 (87%)
     - 15 of 20 (75%)
     - ``build/lead_mut/seed11``
     - tests written against it
   * - 12
     - 26 of 30 (87%)
     - 16 of 20 (80%)
     - ``build/lead_mut/seed12``
     - tests written against it
   * - 13
     - 28 of 30 (93%)
     - 18 of 20 (90%)
     - ``build/lead_mut/seed13``
     - tests written against it
   * - 14
     - 26 of 30 (87%)
     - 17 of 20 (85%)
     - ``build/lead_mut/seed14``
     - tests written against it
   * - 15
     - 26 of 30 (87%)
     - 19 of 20 (95%)
     - ``build/lead_mut/seed15``
     - tests written against it
   * - 16
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - ``build/lead_mut/seed16``
     - tests written against it
   * - 17
     - 28 of 30 (93%)
     - 13 of 20 (65%)
     - ``build/lead_mut/seed17``
     - tests written against it
   * - 18
     - 27 of 30 (90%)
     - 14 of 20 (70%)
     - ``build/lead_mut/seed18``
     - tests written against it
   * - 19
     - 29 of 30 (97%)
     - 17 of 20 (85%)
     - ``build/lead_mut/seed19``
     - tests written against it
   * - 20
     - 26 of 30 (87%)
     - 18 of 20 (90%)
     - ``build/lead_mut/seed20``
     - tests written against it
   * - 21
     - 26 of 30 (87%)
     - 18 of 20 (90%)
     - ``build/lead_mut/seed21``
     - held out

Each run is ``signoff run signoff/pelmo_mmp.toml -j 4 --only lock,design,bench,mutants``
with ``--seed N`` and ``--out build/lead_mut/seedN``, and the default draw adds
``coverage`` with ``--out build/lead_mut/final``. They ran on commit f6357c0, two to five
at a time, in 10 to 16 minutes each. The bench check passed all twelve bench runs in
each, with 10.1 to 12.4 seconds of simulation for the twelve together (figure
``rtl_simulation_s``) against the 40 seconds allowed. The default draw's run gives
coverage of 1,204 of 1,204 lines and 472 of 472 branches (100%). No mutant of these runs
was caught by a time-out, so doubling the command's time-outs (``patience = 2``, set
after these runs) leaves every verdict as it is.

The final bench passes both bars on the default draw, on draws 11 to 16 and 18 to 20,
and on the held-out draw 21. Draw 17 passes over all modules with 28 of 30 and stays at
13 of 20 in control logic, one short of the bar of 14. Its seven survivors there change
no output or only timing, by the readings below, which were not proved.

The survivors that the final bench leaves were read in the RTL, and none of the readings
was proved. Most change no output or only timing that the interface leaves free, and are
listed in the tables below.

The four benches before the final one gave these results. The bench of Release 1.1
(commit df5dbba) ran with ``--out build/lead_mut/seedN`` and its runs were then moved aside
into ``build/lead_mut/r11``; those of commit 36173dd (the cases for draw 17) into
``build/lead_mut/b36``, and those of commit 1b9802b (the cases for draw 18) into
``build/lead_mut/b1b``. The runs of draws 11 to 15 on commit 1b9802b were stopped when the
cases for draw 19 had been written, and give no figures. The bench of Release 1.2 (commit
c9db74b, the cases for draw 19) ran the same way, and its runs were moved aside into
``build/lead_mut/c9d``. The folders of the first three benches have since been removed.

.. list-table::
   :header-rows: 1

   * - bench
     - draw
     - all modules
     - control logic
     - role
   * - df5dbba
     - default
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - answered before draw 11
   * - df5dbba
     - 11
     - 26 of 30 (87%)
     - 15 of 20 (75%)
     - written against
   * - df5dbba
     - 12
     - 26 of 30 (87%)
     - 16 of 20 (80%)
     - written against
   * - df5dbba
     - 13
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - written against
   * - df5dbba
     - 14
     - 26 of 30 (87%)
     - 17 of 20 (85%)
     - written against
   * - df5dbba
     - 15
     - 25 of 30 (83%)
     - 19 of 20 (95%)
     - written against
   * - df5dbba
     - 16
     - 25 of 30 (83%)
     - 14 of 20 (70%)
     - written against
   * - df5dbba
     - 17
     - 27 of 30 (90%)
     - 12 of 20 (60%)
     - held out
   * - 36173dd
     - default
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - answered before draw 11
   * - 36173dd
     - 15
     - 26 of 30 (87%)
     - 19 of 20 (95%)
     - written against
   * - 36173dd
     - 17
     - 28 of 30 (93%)
     - 12 of 20 (60%)
     - written against
   * - 36173dd
     - 18
     - 27 of 30 (90%)
     - 12 of 20 (60%)
     - held out
   * - 1b9802b
     - default
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - answered before draw 11
   * - 1b9802b
     - 16
     - 26 of 30 (87%)
     - 14 of 20 (70%)
     - written against
   * - 1b9802b
     - 17
     - 28 of 30 (93%)
     - 13 of 20 (65%)
     - written against
   * - 1b9802b
     - 18
     - 27 of 30 (90%)
     - 14 of 20 (70%)
     - written against
   * - 1b9802b
     - 19
     - 25 of 30 (83%)
     - 17 of 20 (85%)
     - held out
   * - c9db74b
     - default
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - answered before draw 11
   * - c9db74b
     - 11
     - 26 of 30 (87%)
     - 15 of 20 (75%)
     - written against
   * - c9db74b
     - 12
     - 26 of 30 (87%)
     - 16 of 20 (80%)
     - written against
   * - c9db74b
     - 13
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - written against
   * - c9db74b
     - 14
     - 26 of 30 (87%)
     - 17 of 20 (85%)
     - written against
   * - c9db74b
     - 15
     - 26 of 30 (87%)
     - 19 of 20 (95%)
     - written against
   * - c9db74b
     - 16
     - 26 of 30 (87%)
     - 14 of 20 (70%)
     - written against
   * - c9db74b
     - 17
     - 28 of 30 (93%)
     - 13 of 20 (65%)
     - written against
   * - c9db74b
     - 18
     - 27 of 30 (90%)
     - 14 of 20 (70%)
     - written against
   * - c9db74b
     - 19
     - 29 of 30 (97%)
     - 17 of 20 (85%)
     - written against
   * - c9db74b
     - 20
     - 25 of 30 (83%)
     - 18 of 20 (90%)
     - held out


Earlier runs, on the bench as it stood after each pass, gave these results:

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
     - held out then
   * - 14, before
     - 25 of 30 (83%)
     - 15 of 20 (75%)
     - ``build/lead_seed14``
     - held out then, tests written against it since
   * - default
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - ``build/tb_mut3/final``
     - its survivors answered before draw 11
   * - 11, draw 14 pass
     - 26 of 30 (87%)
     - 15 of 20 (75%)
     - ``build/tb14/seed11``
     - tests written against it
   * - 12, draw 14 pass
     - 26 of 30 (87%)
     - 16 of 20 (80%)
     - ``build/tb14/seed12``
     - tests written against it
   * - 13, draw 14 pass
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - ``build/tb14/seed13``
     - tests written against it
   * - 14, draw 14 pass
     - 26 of 30 (87%)
     - 17 of 20 (85%)
     - ``build/tb14/seed14``
     - tests written against it
   * - default, bank excess
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - ``build/lead_mut/old/final``
     - its survivors answered before draw 11
   * - 14, bank excess
     - 26 of 30 (87%)
     - 17 of 20 (85%)
     - ``build/lead_mut/old/seed14``
     - tests written against it
   * - 15, draw 15 pass
     - 25 of 30 (83%)
     - 19 of 20 (95%)
     - ``build/lead_mut/pass2/seed15``
     - tests written against it
   * - default, draw 15 pass
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - ``build/lead_mut/pass2/final``
     - its survivors answered before draw 11

The rows of the draw 14 pass ran on the bench with the general grant bound at a flat 200
cycles and without ``hot_bank``, with ``--out build/tb14/seedN``. The rows marked bank
excess ran on commit 45bbfcc without its last case, and those of the draw 15 pass on
commit 45bbfcc, with ``--out build/lead_mut/seedN``, and were then moved aside into
``old`` and ``pass2``.

Each of the runs above the draw 14 pass is ``signoff run signoff/pelmo_mmp.toml -j 4 --only
lock,design,bench,mutants`` with ``--seed N`` and ``--out build/tb_mut2/seedN``, and the
default draw adds ``coverage`` with ``--out build/tb_mut2/final``. The last case of the
draw 13 list below was added afterwards, and draw 12 and the default draw were run again
with it into ``build/tb_mut3``. The rows marked before were run on the bench as it stood
before the cases of their pass, with the same command and folder, which the later run then
emptied. The row of draw 13 before comes from the earlier pass, in ``build/tb_mut/seed13``.
Both rows of draw 14 were run while it was held out, the second on the bench of the draw 13
pass in ``build/lead_seed14``. The run of the default draw also gives coverage of 1,204 of
1,204 lines and 472 of 472 branches (100%). The command reported 5.04 seconds of
simulation for the eleven runs of the draw 13 bench together (figure
``rtl_simulation_s``).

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

Cases added for the survivors of draw 13 are these:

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

Cases and rules added for the survivors of draw 14 are these:

- The grant bound is judged for every request in every run, and no longer only in
  ``latency`` and ``workload``. A run fails when a request has had no grant 200 cycles
  after its acceptance, plus the bank excess of each message committed meanwhile (see
  below), unless since its acceptance ``book_tready`` or
  ``trip_ready`` was low, a tick was in progress (until ``exec_req_ready`` rises again), a
  reset was applied or an enabling was being applied. An enabling at the head of the
  stream counts as applied only from 2,048 cycles (256 rows at 8 cycles) after its maker
  joined a walk, the earliest end of that walk, so its wait for the walk is held to the
  bound. In run seed14 the rule caught mutant 22 of draw 14 (``land_odd[7]`` stuck at 1
  in ``older``) in ``+test=reset +seed=7``, with a request of maker 1 not granted 200
  cycles after its acceptance.
- An enabling of maker 59 follows its tripping request by 0 to 12 cycles, one attempt
  with its whole walk for each delay, while maker 54 sends a request every third cycle
  (``sweep``). Those requests are held to the grant bound while the deletes of maker 59
  leave, and in run seed14 about 500 of them were granted during each walk. The case was
  written for mutant 24 and does not catch it (see below). It fails on mutant 33 of the
  draw 14 build (``build/tb14/obj``), which lies outside the draw and inverts the enabling
  term of ``enable_waits``, with a request of maker 54 not granted 200 cycles after its
  acceptance.
- Six messages of maker 2 wait while maker 3 offers a request in every cycle
  (``ordering``). At most two messages commit back to back and the waiting requests are
  then served, so of any two gaps between the message packets one must hold 16 grants or
  more. The RTL gave 0 and 40 or 41 grants in turn in run seed14. This answers mutant 104
  of draw 14 (``port_empty`` stuck at 1 at the scheduler), which gave 0 and 6 and failed
  in the same run.
- Maker 19 executes the whole quoted size of 1023 one execution every other cycle, 512
  times at tick 1 and again at ticks 17, 33 and 49, and 256 times at tick 65, with its
  limits equal to the totals of 512 executions (``window``). Its cumulative contracts pass
  2^19 in the second batch, and its cumulative percentage wraps past 2^22 in the last. A
  final execution then reaches a new contracts limit exactly and goes one over the
  percentage limit. At tick 17 the oldest bucket is the one of tick 2, which snapshot
  macro 2 holds. This answers mutant 25 of draw 14 (bit 19 of the base contracts stuck
  at 0), which tripped the maker at the 129th execution of the second batch, and mutant
  108 (the issue condition inverted in the address of snapshot macro 2), which tripped it
  at the first.
- The bench's grant bound was restated with the bank excess, and ``+test=hot_bank`` became
  a bench run (see the end of this section).

A case added for the survivors of draw 15 is this:

- Maker 15 quotes four rows, one of them without every third bank, and is disabled with
  no other traffic (``sweep``). Every bank then offers its delete of a row in the same
  cycle, and egress takes the lowest-numbered banks first (Pelmo-MMP units, section
  book_egress), so within each row a delete must never follow one of a higher bank. This
  answers mutant 5 of draw 15 (``!first_found`` inverted in the logic of ``second_delete``
  in ``book_egress``), which sent the delete of bank 4 with that of bank 0 and the one of
  bank 1 after them, and failed on a build of the draw 15 netlist with the new bench
  (``build/lead_hot/mobj``, ``+test=sweep +cycles=100000 +signoff_mutant=5``).

Cases added for the survivors of draw 16 are these:

- Maker 30 quotes both sides of both entry lanes with the leading one of the size at each
  of the ten positions, executes each side once, and has its percentage limit at the
  exact sum of the 40 increments (``window``). A last execution of one contract must then
  trip it. This answers mutant 9 of draw 16 (bit 1 of the leading-one position inverted
  in the odd lane's bid reciprocal), which tripped the maker at the 31st of the 40
  executions.
- After each round of ``hot_bank``, one contract is executed on every live slot of the
  round's messages. This answers mutant 17 of draw 16 (bit 11 of ``free_places - 1``
  stuck at 0), which lost an odd entry when window place 11 was one of the last two
  free places, so that its slot kept its old size.

Both were seen to fail on a build of the draw 16 netlist with the new bench
(``build/lead_hot/m16``), and to pass on the RTL (``build/lead_hot/wobj``).

Cases added for the survivors of draw 17 are these. Each was written from the interface and
the units chapter, and was seen to fail on a build of the draw's netlist with the new bench
and to pass on the RTL (builds in ``build/s4``, ``+signoff_mutant=N``):

- Maker 34 executes one contract on each of 255 slots at one tick, eight cycles apart, so
  that every check takes its totals from the counter read, which then holds every series
  count from 0 to 254 (``window``). Sixteen ticks later the bucket leaves the window, the
  series limit is set to 100 with the window kept, and only the 101st series may trip the
  maker. This answers mutant 12 of draw 17 (bit 60 of the counter file's read data stuck
  at 0, which is bit 6 of the current bucket's series count), which tripped the maker at
  the first execution after the bucket had left.
- Makers 31 and 32 execute 524,286 contracts at one tick, one execution every other cycle,
  and then one contract after an idle stretch, whose check takes its base from the counter
  read (``window``). Maker 31 must trip on contracts alone and maker 32 on percentage
  alone, each one unit over a limit that every set bit of the total bears on. This case
  answers no survivor. It was written for mutant 12, which it does not catch, before that
  mutant's bit was placed in the series count.
- Maker 33 executes once on 32 slots, two in every bank, and nothing walks, trips or
  disables for the next 516 ticks (``window``). Only the scrub can clear the records, and
  the interface requires it within 256 ticks of their leaving the window. By then the
  9-bit tick number has wrapped, so a record left uncleared reads as four ticks old. With
  the series limit then set to 31, the 32nd execution, and only the 32nd, must trip the
  maker. This answers mutant 0 of draw 15 (``start_scrub`` stuck at 0 as the select of
  ``walk_row``) and mutant 4 of draw 16 (``stamp_valid`` inverted in ``expired`` of bank
  8), which were listed before as showing only after the wrap. The window run now takes
  about 1.25 million cycles and 9 to 10 seconds on the RTL.
- ``hot_bank`` gives each message a hot bank of its own, twelve banks in all, one maker
  for each round and random prices and sizes for each entry, so that an entry written in
  place of another shows in the probe of its slot. It was written for mutant 108 of draw
  17 (``commit_a_valid`` stuck at 1 in the load enable of a commit queue place of bank
  13) and does not catch it (see below).

Cases added for the survivors of draw 18 are these:

- Maker 36 executes one contract after each of the 516 ticks of the scrub case, on one
  slot, with limits of 16 contracts and 32 units of percentage (``window``). From the 16th
  tick its window stays exactly at both limits, with every bucket position the oldest 32
  times, and one contract more at the end must trip it. This answers mutant 91 of draw 18
  (the walk read of snapshot macro 3 at the wrong address), which tripped maker 36 early.
- Maker 35 fills the queue of series moves, and a configuration that changes nothing
  follows the last request by 0, 2, 4 or 6 cycles (``window``). Protection must drain the
  queue to apply it, and no tick comes to help. This answers mutant 94 of draw 18 (series
  moves not allowed while a configuration waits), under which the configuration never
  applied.
- With a request offered in every cycle, one of any two gaps between message packets
  must now hold 32 grants, the interface's 32 cycles of service, where it held 16 before
  (``ordering``). The RTL gives 40 or 41. Mutant 100 of draw 18 (bit 4 of
  ``service_count`` inverted) lengthens the service to 55 grants. It survived until the
  interface gave the upper end (see Cases and proofs of Release 1.5 below).

Cases added for the survivors of draw 19 are these (``validation``):

- Maker 40 quotes five slots in every bank, with the ask absent in two of them and the bid
  in two, so that an entry with each absent side passes both places of each bank's commit
  queue, and sizes of a single bit in the fifth, each bit on each side in some bank. A
  request on an absent side must be refused as stale. Every present side of 1023 is
  executed whole and then once more, which must be refused for its quantity. Every
  single-bit side is executed for 1 and then for the rest. This answers mutant 11 (bit
  102 of bank 4's read data, bit 7 of the ask's remaining size, stuck at 1), mutant 18
  (bit 7 of the ask's quoted size stuck at 1 in place 0 of bank 13's commit queue) and
  mutant 27 (bit 4 of the bid's quoted size inverted in the write-back image).
- Every maker quotes one slot. Disabling maker 0 must delete its slot and no other, and
  disabling the other 63 back to back must delete all of theirs. This answers mutant 24
  (bit 33 of the trip sequencer's ``join_bits`` stuck at 1), under which maker 33's slot
  was deleted in the walk of maker 0.

Two timing rules were added for the survivors of draw 20. Both are judged in every run, and
both timings are now stated in the interface:

- The readys must rise at the 265th rising edge after ``rst_n`` rises, or at the 266th,
  which the interface allows for a metastable first sample, and at no other edge. The
  bound of 400 cycles was all that the bench judged before. This answers mutant 13 of
  draw 20 (the trip sequencer's ``init_done`` stuck at 1 at the readys), under which the
  readys rose at the 260th edge, and it also catches mutant 14 of draw 13 and mutants 14
  and 100 of draw 16, of the same kind, which were listed before as changing no output.
- With no earlier trip event waiting, the event of a grant with the trip bit must be
  offered three cycles after that grant, and not before. The twelve runs time 135 such
  events. The rule answers no survivor of draw 20. It was written with the rule above,
  from the same part of the interface.

Each rule was seen to fail on a bad input. Mutant 13 of draw 20 fails both reset runs at
cycle 271. A copy of the bench that expected the trip event after two cycles failed 10 of
the 12 runs (the two without trips passed), and one that expected it after four failed
with an event offered early. The copies were built once and deleted.

Some survivors change no output, and the bench cannot catch them. They still count against
the bars, since the command did not try them for unused differences on a design of this
size. Its note says that the design is too large, and a run of draw 20 with ``patience =
4`` added to the configuration (``build/pat/seed20``, bench of commit c9db74b) gave the
same note and the same seven survivors. The reasons below come from reading the RTL, and
none was proved.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no output changes
   * - read condition of ``fakeram_256x128`` stuck at 1 (draw 11, banks 0 and 5), and
       ``ce_in`` stuck at 1 in it (draw 14, bank 0)
     - The macro then also loads its read data on write and idle cycles. Every bank slice
       uses the read data only in the cycle after a read, for an execution, a commit or a
       walk row.
   * - ``ce_in`` stuck at 1 in the write condition of ``fakeram_256x64`` (draw 11, snapshot
       macro 3, and draw 14, snapshot macro 1)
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
   * - ``hold_load`` cut off in bank 4 (draw 11, control)
     - A merge write that meets an access is then neither written nor held, and the bank
       slice starts the same operation again from its read.
   * - condition ``!first_found`` stuck at 0 in the logic of ``first_found`` in
       ``book_egress``, one bank's step (draw 14)
     - In the mutated netlist the step selects the earlier ``first_found`` when it is set
       and 1 when it is not, so it gives 1 for a held bank either way, and the mutant only
       forces the select.
   * - ``!restart`` stuck at 1 in ``read_done`` of bank 6 (draw 15)
     - The term decides only for a walk row that finds nothing to change, when an
       execution writes back to the same row. The write-back keeps the slot's owner and
       gives it a current record, so a second read would find nothing to change either.
   * - reset of ``init_index`` in protection cut off (draw 15)
     - After its first walk the index has wrapped to 0, so only the power-up value
       differs. A shorter walk of protection ends before the 256-row walk of the trip
       sequencer, which sets when the readys rise, and the words it leaves uncleared
       belong to disabled makers, whose enabling rewrites them before any use.
   * - enable of the result capture gate in protection stuck at 1 (draw 15)
     - The gate then stays open. The result registers are read only under their valid
       bits (``result_granted``), so only power changes, and the bench cannot observe a
       gate inside the design.
   * - bit 2 of the held value of ``disable_maker`` inverted (draw 16), and the match of
       the apply state stuck at 1 in its logic (draw 16, control)
     - ``disable_maker`` is read only with ``disable_valid``, which rises at the edge that
       loads it from the configuration.
   * - bit 127 of the read data of bank 8 stuck at 0 (draw 16)
     - Bit 127 lies in the slot word's spare field, which every write sets to 0.
   * - snapshot chip enable stuck at 1 where no read or write is due (draw 16)
     - The snapshot macros then read at idle cycles. Protection uses their read data only
       in the cycle after an issue or walk read.
   * - the 64-word clear of protection's initialization written at all 256 steps (draw
       16, control)
     - The counter and limit addresses wrap, so the same words are written with zero four
       times.
   * - reset of ``port_a.valid`` cut off (draw 16, control)
     - A stale operation after a reset writes one slot, which the initialization walk
       then clears before the readys rise.
   * - protection's settle count before a configuration, and the tick's precedence over a
       configuration, each cut off (draw 16, control)
     - A trip of the last drained execution covers its maker from the cycle of its trip
       event, so the settle count decides nothing. A configuration taken in the cycle of
       a tick only loads the registers that hold it, and is taken again afterwards with
       the same values.
   * - ``!restart`` stuck at 1 in ``hold_done`` of bank 15 (draw 14, control)
     - ``restart`` needs an execution write-back in the same cycle, which makes
       ``port_free`` low, and ``hold_done`` needs ``port_free`` as well, so the term never
       decides.
   * - ``stamp_valid`` stuck at 1 in ``expired`` of bank 7 (draw 17)
     - A slot with no record is then also taken as expired by a scrub or walk row, which
       writes it back with ``stamp_valid`` clear, as it was. Only the use of the bank's
       port changes.
   * - ``sweep_covered`` stuck at 0 in protection's ``config_ready`` (draw 17, control)
     - The scheduler offers an enabling only when no sweep covers its maker
       (``enable_waits``), and a disabled or tripped maker joins no sweep meanwhile, so
       protection's own guard never decides.
   * - enable of the result capture gate held open through ``check_valid`` (draw 17,
       control)
     - As for the same gate in draw 15: only power changes.
   * - read condition of the limit file stuck at 1 (draw 17, control)
     - The limit file then reads in every cycle, and its read data is captured only in the
       cycle after an issue read (``read_valid``).
   * - ``hold_load`` cut off in bank 9 (draw 17, control)
     - As for bank 4 in draw 11: the bank slice starts the operation again from its read.
   * - ``!tail`` stuck at 1 in the scheduler's commit mode (draw 17, control)
     - The branch then runs again in every cycle of the tail and sets ``tail`` and
       ``hold`` to the values they already hold.
   * - reset value of ``config_index`` (draw 17, control)
     - The wait state sets it to 0 before every application, and it is read only while a
       configuration is applied.
   * - ``commit_a_valid`` stuck at 1 in the load enable of place 0 or 1 of bank 13's commit
       queue (draw 17, control)
     - The place then also loads when it is the queue's next free place, which is
       harmless, or the head of a full queue. A full queue's head is in its read, merges in
       that cycle and leaves at the same edge, since a commit dispatches only once no walk
       row is in flight (``sweep_quiet``) and no execution reaches a bank while it runs.
       ``hot_bank`` with its own prices per entry and bank 13 as a hot bank did not catch it.
   * - the value of ``op_walk`` when neither operation starts stuck at 1, bank 0 (draw 18)
     - ``op_walk`` then turns 1 a cycle after a commit's read. No execution reaches a bank
       during a commit, so a commit's operation is never held or restarted, and its
       ``op_walk`` is read only in its read cycle, where it is still 0.
   * - test enable of the return gate stuck at 0 (draw 18)
     - It shows only while ``scan_en`` is high, which the interface excludes in functional
       mode.
   * - ``fifo_count == 0`` stuck at 1 in ``start_walk`` of bank 6 (draw 18, control), and
       bit 1 of ``fifo_count`` stuck at 0 there in bank 12 (draw 19)
     - A walk row may then start with entries queued, but a commit's start takes
       precedence in the operation, its address and its write enable, and the row is not
       counted done. A clearing row, which would count, runs only in the initialization
       walk, when no entry is queued.
   * - reset value of ``fifo_head`` in bank 13 (draw 18, control)
     - The two places of the queue are used alike, so the queue works the same from either.
   * - reset value of the scheduler's ``settled`` (draw 18, control)
     - ``settled`` is cleared at every edge unless the tick drain sets it, so the reset
       value lasts one cycle, in which no tick drain runs.
   * - bit 1 of ``settle_count`` stuck at 1 where the drain mode meets a tick (draw 18,
       control)
     - The drain mode clears ``settle_count`` before every configuration's wait, and the
       tick's path does not read it.
   * - ``stage_write_even`` of ingress stuck at 1 (draw 18, control)
     - The staging buffer then also writes in idle cycles, at the address and with the data
       of the last beat taken, which that word already holds.
   * - ``credit_one`` compared with 0 in place of 1 (draw 19, control, two banks), and
       ``credit_one`` of bank 11 stuck at 0 in ``credits_home`` (draw 19, control)
     - A bank then takes its second entry only with a ``commit_done`` pulse, so dispatch
       is only slower; in ``credits_home`` the commit's end waits a cycle longer. The
       interface bounds neither beyond the grant bound. Note that a bank's credit does
       fall to 0 when two picks in a row see a credit of 2.
   * - the hold of protection's ``init_done`` stuck at 0 in the initialization state (draw
       20)
     - ``init_done`` is 0 throughout that state, so holding it and clearing it are the
       same. The readys rose in the same cycle with and without the mutant
       (``+test=latency +trace`` on ``build/s4/m20``).
   * - ``cfg_done`` inverted where the scheduler's configuration mode clears ``single_done``
       (draw 20)
     - ``single_done`` is then cleared in every cycle of that mode but the last, in place
       of the last alone. The mode lasts at least seven cycles and the kind 4 record is
       sent only after it, so ``single_done`` is 0 when the mode ends either way.
   * - clock of place 0 of bank 11's commit queue inverted (draw 20)
     - The place then loads at the falling edge, half a cycle early, from the same commit
       port values, and is not read before the next rising edge.
   * - bit 0 of the mode stuck at 1 in the compare that raises ``scrub_request`` (draw 20)
     - The compare then also matches the tick drain mode, in which ``tick_done`` never
       comes.

The survivors that can change an output and that the bench does not catch yet are these:

- draw 11: ``!cfg_done`` stuck at 1 in ``config_accept``. Protection then takes the same
  configuration again in its own done cycle and applies it a second time. This changes the
  state only if the maker trips before the second application ends. The case written for
  it in Release 1.5 does not reach that window (see Cases and proofs of Release 1.5).
- draw 13: ``hold_done`` stuck at 0 in ``walk_done`` of bank 14. A walk row of bank 14 that
  is held behind an execution then never completes, but no case held a walk write in that
  bank.
- draw 14: bit 1 of ``occupied & same_as_odd`` stuck at 1 in the scheduler's
  ``same_older``. An odd entry then also waits for the entry in window place 1, whatever
  its bank. The order per bank is kept, and the interface bounds no commit time. On the
  draw 14 build (``build/tb14/obj``) the workload gave 1.243 entries a cycle against 1.242
  without the mutant, and the hot-bank case below at shares of 0 to 25% gave the same
  longest grants with and without it (``build/tb14/obj_exp``), so no specified result
  changed in any case tried.
- draw 14: bit 0 of the constant in ``settle_count != 2'd3`` of ``cfg_valid`` inverted.
  The three cycles were meant to let a trip of the last drained execution reach
  ``sweep_covered``, but the trip sequencer covers a tripping maker from the cycle of its
  trip event, which is the first cycle in which ``pipe_empty`` is high. The enabling
  therefore sees the sweep with either count. The mutant offers every enable = 1
  configuration that does not wait one cycle earlier, which moves its kind 4 record and
  the grants behind it by a cycle, a timing that the interface leaves free.
- draw 14, control: the match of ``if (tick_pending)`` stuck at 0 in the logic of
  ``sweep_pause``. A tick that arrives while a mass quote waits then leaves the sweep
  paused through the tick drain and walk and until that message commits. Only the time at
  which deletes leave changes, and every walk of the bench ends well inside its bound of
  4,200 cycles.

- draw 15: bit 3 of ``scrub_count`` inverted at the adder. Scrub rows then run almost
  without pause, which clears expired records sooner than the interface requires and
  changes only when walks and commits run. Every walk of the bench stays inside its
  bound, and the outputs match the model.
- draw 17: a constant of ``second_delete`` in ``book_egress`` (bit 0 inverted in the step
  after ``!second_found``). The copy of ``second_found`` that builds record 1 then stays
  0 in that bank's step, so a pair of held deletes whose second one lies in that bank
  leaves in two beats, each with an empty record 1, in place of one. Records, order and
  content are unchanged, and the interface leaves the packing of deletes free (record 1
  may be empty). In ``+test=sweep`` on the draw 17 build (``build/s4/m17``) this split one
  beat, at cycle 23,179, and the bench passed.
- draw 18: ``!credit_two`` stuck at 1 in the scheduler's ``bank_busy``. Executions in a
  commit's tail then wait for the whole commit, which only delays their grants within the
  grant bound.
- draw 20, control: ``!init_active`` stuck at 1 in the trip sequencer's ``can_start``.
  ``start_sweep`` then also rises with every row of the initialization walk, which
  raises ``row_active`` but starts the same clearing row, and no scrub or sweep is due
  before the readys rise. The traces of ``+test=workload``, ``+test=ordering`` and
  ``+test=sweep`` (``+cycles=60000``) on the draw 20 build (``build/s4/m20``) matched
  those of the RTL cycle for cycle.
- draw 20, control: ``picked == 0`` stuck at 1 in the scheduler's ``dispatch_done``. The
  commit's tail may then start a cycle early, while the last picks are on their way to
  the quote ports. Their banks have taken credits, so no execution reaches them, and
  only the timing of executions on other banks can change. The same three traces
  matched those of the RTL cycle for cycle.

The default draw, which every full sign-off run uses, left these survivors on the benches
of Release 1.4. Their numbers are those of ``build/signoff/pelmo_mmp/mutants/mutants.csv``
and ``build/signoff/pelmo_mmp_eco1/mutants/mutants.csv`` of the clean-checkout ``make
signoff`` of signoff-30 and signoff-31. The readings come from the RTL. Mutants 15 and 25
are caught since Release 1.5, and mutant 4 ended undecided in its proof (see below).

- default draw, mutant 4 (both levels): bit 6 of the running value stuck at 0 at the OR
  of ``first_item`` in the scheduler. The OR only takes ``window[place]`` into
  ``first_item`` where ``pick_first[place]`` is set, and ``first`` sets at most one place,
  since ``older`` orders the occupied places strictly. The running value is therefore 0
  at the one place that takes its OR, and the mutant changes no output.
- default draw, mutant 15 (both levels): bit 93 of ``hold_data`` in bank 5 inverted, which
  is bit 8 of the ask's quoted size in a held merge write. Only a walk row's write is
  held (no execution reaches a bank during a commit), and a swept slot is written with its
  valid bit clear, so only a held write of an expired record keeps the flipped size. The
  quoted size is read only in the stale test (``side.quoted == 0``), so an output changes
  only where that ask was quoted with 256 contracts, which becomes 0 and refuses a
  request with status 2, or was not quoted, which becomes 256 and refuses with status 3
  or 4 in place of 2. No case of Release 1.4 held a scrub write in bank 5 over such a
  slot.
- default draw, mutant 25 (Release 1.3 level only): bit 0 of the stamp stuck at 1 in the
  walk's age test of bank 12. For an even stamp the age reads one less, so a record is
  taken as expired at 17 ticks in place of 16, which the next scrub visit clears well
  before the tick number wraps, and a record stamped in the current tick reads as 511
  ticks old and loses its valid record. An execution on that slot later in the same tick
  then counts a new series where the RTL counts the same one, which can trip the maker
  on its series limit earlier. No case of the Release 1.3 bench met a walk row over a
  record of the current tick in bank 12 followed by a second execution on it; the ECO
  level's bench of Release 1.4 caught the same mutant in ``validation``.

The grant bound first did not hold as the interface stated it, a flat 200 cycles, when
waiting messages put a large share of their entries on one bank. ``+test=hot_bank`` keeps
three messages of 64 entries waiting, with a share of their entries on bank 5, while maker
2 sends requests. With the flat bound lifted in a copy of the bench (``build/tb14/rtl_exp``),
the longest grant on the RTL was 81, 146, 167, 205 and 459 cycles at shares of 0, 20, 25,
30 and 100%. A commit sends two entries a cycle, but one bank takes an entry only every 3
cycles, so the busiest bank sets the length of such a commit. The interface now adds the
bank excess of each message that commits during the wait, 3m - ceil(n/2) cycles for m of
its n entries on one bank, and the RTL is unchanged. The longest wait less that excess was
104 cycles at a share of 30% and 139 cycles at 100%, and a copy of the bench that counted
2 cycles an entry failed at 100% with a request not granted within its 348 cycles (all
three from ``+test=hot_bank +share=N`` on builds in ``build/lead_hot``). ``+test=hot_bank``
is now a bench run, with rounds at shares of 25, 50, 75 and 100%, and since the cases for
draw 17 with a hot bank of its own for each message.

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

Cases and proofs of Release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 answers the survivors above that can change an output with cases in the
benches of both levels, written from the interface and reaching each situation in every
bank. They go into existing runs, so the twelve runs stay as they were:

- ``latency``: eight makers hold records 16 ticks old on nearly every slot, and a sweep of
  maker 50 is held at one row of one bank at a time by a refused request in every cycle
  to that bank. In each bank, two rows get a held merge write over an ask quoted with 256
  contracts, two over an absent ask, and two an execution write-back in the cycle in which
  the walk row merges the slot. Each slot is then asked for one contract of its ask
  (granted for 256, stale when absent) and for its remaining bid and one more. The run
  grows from 3,846 to 49,245 cycles.
- ``hot_bank``: maker 20 executes each of its 60 slots, three or four in every bank, twice
  in one tick, with a whole sweep of maker 21 between the two, at an even and an odd tick.
  Its series limit equals its slot count, so a series counted twice trips it. Then, for
  each bank, three messages put half their entries on that bank in runs of four while
  requests go to the bank, so that its two-place commit queue is full while a further
  entry waits, and every slot is probed at its full size. The run grows from 3,858 to
  27,783 cycles.
- ``ordering``: 32 makers each get a configuration that lowers the contracts limit to one
  above their total, with three requests at each offset from 0 to 31 cycles after
  ``exec_req_ready`` falls for the drain ahead of that configuration. The first must trip
  the maker and the two behind it must be refused; after the walk an enabling with a new
  limit must grant an execution at exactly that limit. The service case now also fails on
  more than 41 grants between two message packets (Pelmo-MMP interface, section Latency
  and rate).

The three readings of the ``restart`` term of ``hold_load`` in the slot banks, set side by
side:

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - output
   * - draw 12, ``restart`` cut off in bank 9; default draw, mutant 100, ``restart`` stuck
       at 0 in ``!restart`` in bank 4
     - When an execution writes back to the row in its merge cycle, ``port_free`` is low,
       so ``hold_load`` takes the merge of the word read before the write-back, and the
       next free cycle writes that stale word over it. The remaining size comes back and
       the execution's record is lost.
     - changes, by a scrub or a sweep row over an expired record (the earlier reading
       named the scrub alone)
   * - default draw, mutant 109, ``stage_read && !restart && merge_write`` stuck at 0 in
       bank 1
     - A merge write that meets an access is neither written nor held, and the row starts
       again from its read, so only the time at which the walk row completes changes.
     - none found; the interface leaves pauses of a walk for executions free
   * - draw 11, ``hold_load`` cut off in bank 4; draw 17, the same in bank 9
     - as mutant 109
     - none found

Each survivor listed for Release 1.5, its case or proof, and the mutant run of its draw on
the final benches of commit c246ba5 (``--only lock,design,bench,mutants``, 2 jobs, out
folders ``build/mut15/NAME``):

.. list-table::
   :header-rows: 1

   * - survivor
     - case or proof
     - verdict
     - run
   * - default draw, 15 (bank 5, held ask size)
     - ``latency``, held writes over an ask of 256 and an absent ask
     - caught by ``latency`` at both levels
     - ``default``, ``eco1_default``
   * - default draw, 25 (bank 12, age test)
     - ``hot_bank``, a series twice in one tick around a sweep
     - caught by ``hot_bank`` (by ``validation`` first at the ECO level)
     - ``default``
   * - default draw, 100 (bank 4, ``restart``)
     - ``latency``, write-backs in the merge cycle
     - caught by ``latency`` at both levels
     - ``default``, ``eco1_default``
   * - default draw, 109 (bank 1, ``hold_load``)
     - ``latency``, the same rows
     - survives at both levels; changes only timing, by reading
     - ``default``, ``eco1_default``
   * - draw 12, 15 (bank 9, ``restart``)
     - ``latency``, write-backs in the merge cycle
     - caught by ``latency``
     - ``seed12``
   * - draw 12, 16 and 93 (``credit_one``)
     - ``hot_bank``, each bank's queue full while a further entry waits
     - both survive; they change only timing (see below)
     - ``seed12``
   * - draw 11, 6 (``!cfg_done``)
     - ``ordering``, requests at each offset around a configuration
     - survives; the case's earliest trip comes two edges after the second application ends
     - ``seed11``
   * - draw 18, 100 (``service_count`` bit 4)
     - ``ordering``, at most 41 grants between packets
     - caught by ``ordering``, with 55 grants between two packets
     - ``seed18``

The mutant runs of the final benches gave these results:

.. list-table::
   :header-rows: 1

   * - draw
     - level
     - all modules
     - control logic
     - run
   * - default
     - Release 1.3
     - 29 of 30 (97%)
     - 16 of 20 (80%)
     - ``default``
   * - default
     - ECO 1
     - 29 of 30 (97%)
     - 16 of 20 (80%)
     - ``eco1_default``
   * - 11
     - Release 1.3
     - 26 of 30 (87%)
     - 15 of 20 (75%)
     - ``seed11``
   * - 12
     - Release 1.3
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - ``seed12``
   * - 17
     - Release 1.3
     - 28 of 30 (93%)
     - 13 of 20 (65%), one short of the bar
     - ``seed17``
   * - 18
     - Release 1.3
     - 27 of 30 (90%)
     - 15 of 20 (75%)
     - ``seed18``
   * - 21, held out
     - Release 1.3
     - 26 of 30 (87%)
     - 19 of 20 (95%)
     - ``seed21``
   * - 21, held out
     - ECO 1
     - 26 of 30 (87%)
     - 19 of 20 (95%)
     - ``eco1_seed21``

Draw 12's ``credit_one`` mutants change only timing, by simulation and reading. A pick that
sees a credit of 2 twice in a row takes a bank's credit to 0, and the mutant then
dispatches a third entry at a credit of 0, but that entry reaches the bank about two
cycles later, after the bank has emptied one place. A copy of the scheduler with the
mutation, run under the project's simulator on ``hot_bank``, ``slots`` and ``workload``,
never held three entries in a queue; the scheduler's credit assertion fired, which the
sign-off bench does not build. The only outcome seen at the ports was a lower quote rate,
1.190 entries a cycle in that copy against the 1.2 of the requirement, while the draw's
own build gave 1.227 to 1.239, so the rate check does not catch it reliably. Draw 11's
mutant applies the configuration a second time from the cycle after its done cycle and
writes the flags and done at edge D+9, where D is the done edge of the first application.
The configuration record is on the pins from D+3 and issue resumes at D+7, and the
earliest trip flag that the case produced was set at D+11, so the second application
rewrites the same limits and flags and no port differs. A tick or a second configuration
right behind misses the window by a cycle, by reading of the scheduler.

``make mutant-proofs`` writes survivors that are read as changing no output into copies of
the RTL (``tests/mutants/``), synthesizes each copy and proves it against the RTL with
``scan_en`` at 0 and a budget of 600 seconds, two at a time with 4 threads. For a mutant
in or at a 64x64 register file, the register-file model is kept as logic on both sides,
which an unchanged copy proved equal in 32 seconds. A patch that inverts a grant status
bit must end not equal, and did in 77 seconds at ``exec_grant_data[16]``. The proofs ran
on the RTL of commit eafd62a, which Release 1.5 keeps:

.. list-table::
   :header-rows: 1

   * - mutant
     - verdict
     - seconds
   * - default draw, 4 (``first_item``)
     - undecided
     - 578
   * - default draw, 94 (counter file read enable)
     - undecided
     - 582
   * - default draw, 95 (odd staging write data)
     - undecided
     - 587
   * - default draw, 98 (limit file write enable)
     - undecided
     - 580
   * - draw 17, 90 (``sweep_covered``)
     - undecided
     - 589
   * - draw 17, 92 (result capture gate)
     - undecided with the register files as logic; not equal with them as boxes, first at
       the counter file's write address while its write enable is low
     - 566
   * - draw 17, 94 (limit file read)
     - undecided
     - 586
   * - draw 17, 99 (``hold_load``, bank 9)
     - not equal, first at bank 9's write enable in frame 1,152, at no port
     - 532
   * - draw 17, 100 (``!tail``)
     - undecided
     - 572
   * - draw 17, 104 (reset of ``config_index``)
     - undecided
     - 563
   * - draw 17, 108 (``commit_a_valid``, bank 13)
     - undecided
     - 583

Every undecided proof ended with the checker's budget spent and no relation found between
the registers, so these readings stay unproved, and the target fails until every proof
ends as expected. Mutant 99 changes the bank's write sequence, as its reading says (the
row starts again from its read), and no port difference was found. No case was written for
these mutants, since none showed an output change. Draw 17 stays at 13 of 20 in control
logic (``build/mut15/seed17``), one short of its bar.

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
