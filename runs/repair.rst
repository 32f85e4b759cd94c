The repair of Release 1.7: cases, layouts and sign-off
======================================================

Release 1.7 mends four faults of the RTL of Release 1.4 that broke the interface (Pelmo-MMP
design review, rows P1 to P4) and hands over both modes' constraints resolved (row P5). The
change is ``eco/eco2.patch`` on the copy of ECO 1. It adds registers, so both levels in use
were laid out again from synthesis: ``pelmo_mmp_eco2`` at 941 ps in ``build/eco2`` and the
speed grade ``pelmo_mmp_1150`` at 870 ps in ``build/1150``, each with 8 threads. Flow figures
come from the flow's own extraction (``final_slack.txt``), sign-off figures from the runs
named.

Cases
-----

Each fault has a case of its own in ``tests/cases``, selected by ``+test=``. Every case was
run alone on the RTL of ECO 1 with the repaired testbench (``make eco2-bench-before``)::

   fails on ECO 1 as expected, tick_queue: BENCH FAIL cycle 33842: grant for request (tag 5
     maker 5 slot 405 ...): expected ... status 0 trip 0 ..., seen ... status 0 trip 1 ...
   fails on ECO 1 as expected, commit_order: BENCH FAIL cycle 466: grant for request (tag 0
     maker 4 slot 3207 ...): expected ... status 0 ..., seen ... status 2 ...
   fails on ECO 1 as expected, config_order: BENCH FAIL cycle 784: unexpected delete of slot
     0 maker 5 (no sweep covers it, or a later commit was seen)
   fails on ECO 1 as expected, reset_tick: BENCH FAIL cycle 952: exec_req_ready still low 400
     cycles after quote_tready rose, with a tick counted in the initialization walk

Their parts fail one by one as well: ``tick_queue`` with the book stream stalled and with four
ticks in one hold, ``commit_order`` with the book paced every other cycle, with the record
behind deletes and in the trip form (``mass quote id 7 committed after maker 6 tripped``),
and ``config_order`` with another maker's sweep and a paced stream (``unexpected delete of
slot 175 maker 11``). On the repaired RTL every case and part passes, in the project's
simulator and in Verilator, at 16 banks and at 12. The same target pointed at the repaired
RTL fails all ten runs, as it must.

On the repaired RTL, the execution of ``commit_order`` leaves after the chained message's
first record and gets status 2. That order is the one the interface allows, and the case
checks the status against the grant's place relative to the record. A tick counted in the
initialization walk lets ``exec_req_ready`` rise at edge 393 for a tick from the fourth to
the 256th edge after ``rst_n`` rises, and 137 cycles after a later tick (edges 4 to 300
measured). Ticks at edges 1 to 3 and while ``rst_n`` is low are ignored.

The sign-off command's design check allows twelve bench runs, and the first attempt with the
ten repair runs added failed it (``fail bench/runs: 22 runs (at most 12)``). The cases
therefore run at the start of the ordering, window and reset runs, each after a reset. The
first order tried, released case first, failed on the repaired RTL (``disabling deleted 2051
slots of maker 5, 1 expected``), because the case counted deletes from the start of the
simulation. The case now counts from its own start, and the repair cases run first.

Layouts
-------

Synthesis of the repaired RTL gave 60,080 cells (15,946 registers, nine more than ECO 1) and
34,940.6 um2 at 941 ps, and 60,963 cells and 35,022.6 um2 at 870 ps, whose estimate missed
the period by 66 ps before layout.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup SS (ps)
     - flow hold FF (ps)
     - sign-off
   * - repair-1
     - the repair at 941 ps, the settings of Release 1.3 and the outline as given
     - +43.3
     - +7.2
     - signoff-38: setup +50.0 ps SS, hold +5.6 ps FF, port registers within 22.2 ps
   * - grade-4
     - the repair at 870 ps, the settings of Release 1.6
     - -44.9
     - -15.4
     - signoff-39: slack passes (setup +5.7 ps SS, hold +7.8 ps FF), clocks fails
   * - grade-5
     - grade-4 with the chain ends on ungated flops
     - +16.2
     - +8.6
     - signoff-40: setup +26.8 ps SS, hold +7.0 ps FF, port registers within 16.1 ps

Repair-1 was built twice more, after the chain-end setting was added with its default off and
after the tick-walk start moved below the register it reads. Both synthesized netlists and
final DEFs were byte for byte those of the first build (MD5 fb56edb5 for the final DEF), and
grade-5 was rebuilt equal in the same way.

The flow's extracted report of grade-4 put setup at -44.9 ps on ``scan_in[10]`` and hold at
-15.4 ps on ``exec_grant_data``, while sign-off passed both, because the finish stage
resolves the port budgets' reference register before it reads its parasitics. Its slack
check put the scan inputs last::

   0.0057 scan_in[10]  -> u_exec_pipeline.write_image[105]$_DFF_P_/SI  (7 hold buffers)
   0.0168 scan_in[13]  -> u_bank_crossbar.g_bank[10].u_bank.g_entry[1].entry[109]$_DFF_P_/SI
   0.0203 trip_ready   -> u_trip_sequencer.trip_valid$_DFFE_PP_/D

and its clocks check failed::

   fail port_skew/func/SS/clk: 0.046414 ns (at most 0.0435), u_exec_pipeline.write_image[47]
     $_DFF_P_/CLK at 0.3525, mean 0.3061; 4 of 1312 port registers over

Scan chains 8 to 10 began or ended on write-image flops, which are port registers there
through ``scan_in`` and ``scan_out``. Their gated branch came out 46.4 ps after the mean at SS
with extracted wires, against 9.8 ps of port spread in the flow's estimate after the tree,
and the late clock at the chain head also made hold repair pad the scan input. Grade-5 takes
each chain's two ends from flops that no clock gate drives (``scan_ends_ungated`` in
``flow/pelmo_mmp_1150.tcl``). The port registers then lie within 16.1 ps of the mean at SS,
and the worst setup path is a bank macro's read (+26.8 ps).

The own checks of grade-4's netlist failed the scan check on 20 flops whose ``SE`` came
through a ``CKINVDC`` clock inverter that the repair had put on the enable tree, which the
check did not take as an inverter. It does now, and the 16 chains then shifted through.

Own checks and partial sign-off runs
------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - level, checks
     - result
   * - signoff-38
     - repair-1, ``slack,electrical,clocks``
     - PASS: setup +50.0 / +166.5 / +222.4 ps at SS / TT / FF, hold +20.2 / +11.6 / +5.6 ps,
       mean arrival 320.6 / 240.0 / 194.9 ps, port registers within 22.2 ps
   * - signoff-39
     - grade-4, ``slack,electrical,clocks``
     - FAIL in clocks, as above
   * - signoff-40
     - grade-5, ``slack,clocks``
     - PASS: setup +26.8 / +162.8 / +214.2 ps, hold +25.3 / +14.5 / +7.0 ps, mean arrival
       304.3 / 226.8 / 183.8 ps, port registers within 16.1 ps
   * - signoff-41
     - repair, ``lock,design,bench,coverage``
     - PASS: 12 runs, 1.242 entries a cycle, 6-cycle grant, 1,216 of 1,218 lines and 479 of
       480 branches, the only miss the tick count's drop past 1023 waiting ticks
   * - own checks
     - repair-1
     - floorplan 52.61% (grown 53.05% fails), 16 chains of 996 or 997 flops shift, reset on
       RTL and netlist, SLVT 13.59% of 81,655 cells

The coverage exclusions of the repair match one point each: the mode register's and the state
register's recovery arms and the decrement machine's own recovery arm. Its write arm, which
the exclusion of Release 1.6 also hid, is covered. On the frozen RTL of ECO 1, where that arm
reads exactly as the state register's, no exclusion is given, and coverage is 1,211 of 1,213
lines with only the state register's recovery arm unreached.

Clean-checkout sign-off
-----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit
cf9c582 with the lock beside it and an empty build folder, and passed as a whole in 9,589 s.
Its flows rebuilt repair-1 and grade-5. The two levels were judged one after the other::

   SIGNOFF PASS pelmo_mmp_eco2: 30 passed; not applicable: frozen, antenna, levels, faults
   mem_peak: ... peak_tree_gb 21.2 peak_process_gb 12.7 ... elapsed_s 4306 exit 0
   SIGNOFF PASS pelmo_mmp_1150: 30 passed; not applicable: frozen, antenna, levels, faults
   mem_peak: ... peak_tree_gb 21.7 peak_process_gb 12.2 ... elapsed_s 4068 exit 0
   make signoff: every level and every own check passed

.. list-table::
   :header-rows: 1

   * - figure
     - ``pelmo_mmp_eco2`` (signoff-44)
     - ``pelmo_mmp_1150`` (signoff-45)
   * - setup at SS, TT, FF
     - +50.0, +166.5, +222.4 ps
     - +26.8, +162.8, +214.2 ps
   * - hold at SS, TT, FF
     - +20.2, +11.6, +5.6 ps
     - +25.3, +14.5, +7.0 ps
   * - mean clock arrival at SS, port registers from it
     - 320.6 ps, within 22.2 ps (limit 47.1)
     - 304.3 ps, within 16.1 ps (limit 43.5)
   * - power on the workload, static drop VDD and VSS
     - 189.0 mW, 1.51% and 1.25%
     - 205.0 mW, 1.64% and 1.35%
   * - bench
     - 1.242 entries a cycle, 6-cycle grant; gatesim 24 of 24
     - the same
   * - mutants, default draw
     - 29 of 30 and 16 of 20
     - 29 of 30 and 16 of 20
   * - DRC
     - no judged marker on the default draw (146 of 726 windows)
     - the same
   * - record
     - 17 of 17 within 2% of ``runs/signoff.csv``
     - 17 of 17

After the sign-off runs the own checks passed at both levels (utilization 52.61% and 52.73%,
the grown floorplans failing at 53.05% and 53.17%, 16 chains shifting through, the reset
runs on RTL and netlist, SLVT 13.59% of 81,655 and 16.49% of 84,165 cells), both final
netlists were proved EQUIVALENT to the repaired RTL, the planted difference was found at
``exec_req_ready`` in frame 17, each repair case failed on the RTL of ECO 1, and both
levels' benches passed in the project's simulator. ``make handoff-eco2`` and ``make
handoff-1150`` then wrote manifests naming commit cf9c582, a clean work tree and SIGNOFF
PASS, with both modes' written constraints.

CI from a clean clone of the same commit (``bash .ci/run`` with an empty HOME) passed in
1,258 s while the flows of this run went on beside it, 58 s over the aim of 20 minutes. It
was not timed alone.

