Hold margin, DRC draws and the clean-checkout sign-off
======================================================

Hold margin in the ECO stage
----------------------------

Run signoff-5 signed off route-4 with hold at +2.2 ps at FF. Its five worst hold paths at
FF, in both modes, ran from ``quote_tdata`` into the ingress beat registers::

   Startpoint: quote_tdata[9] (input port clocked by clk)
   Endpoint: u_quote_ingress.beat_data[0][9]$_DFFE_PP_
                                           0.0022   slack (MET)

These paths hold by the neighbour's driver, the port wire and at most one buffer, since
the input budgets count from the port register's own clock pin. Of the 732 hold endpoints
behind a port, 49 had less than 10 ps at FF in signoff-5, against 40 of the 34,420
register-to-register endpoints.

The ECO stage got a second hold pass that pads only the paths from the input ports, to a
margin of 12 ps. Paths that start at a register or a macro are cut out of that pass by a
hold-only false path, which is taken back right after it. On the routed database of
route-4 the pass inserted 508 buffers and resized 126 cells in 26 seconds, and the router
placed their wires with 0 violations (route-5). The full sign-off of route-5 (signoff-6)
passed, with hold at FF rising from +2.2 to +6.9 ps.

The worst hold path at FF was then a scan hop, a flop's QN wired straight to the next SI.
Sign-off times the SI pin in the functional mode as well, since the cell's hold check on
SI does not depend on ``scan_en``::

   Startpoint: u_bank_crossbar.walk_reg[39]$_DFF_P_
   Endpoint: u_bank_crossbar.walk_reg[15]$_DFF_P_
     ^ u_bank_crossbar.walk_reg[39]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)   0.1820
     v u_bank_crossbar.walk_reg[39]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)    0.2051
     v u_bank_crossbar.walk_reg[15]$_DFF_P_/SI (SDFHx4_ASAP7_75t_SL)    0.2053
                                           0.0069   slack (MET)

The general hold margin, just below zero since route-0 because a 3 ps margin had then
padded 2,052 ends that the crowded columns beside the hub could not route, was tried again
on the floorplan with the seam between the bank rows. Two trials on the route-4 database
gave:

.. list-table::
   :header-rows: 1

   * - general margin
     - hold buffers
     - router violations after the ECO
     - the flow's worst hold at FF
   * - -0.1 ps (route-5)
     - 508 (port pass only)
     - 0
     - 6.89 ps
   * - 3 ps (route-6)
     - 906, and 216 in the port pass
     - 0
     - 8.29 ps
   * - 8 ps (trial only)
     - 2,967, and 170 in the port pass
     - 0
     - 8.38 ps

A margin of 8 ps tripled the buffers for 0.1 ps, so the flow keeps 3 ps (route-6).

DRC draws
---------

On ASAP7 the sign-off judges a draw of 146 of the die's 726 windows of 9.84 um. Besides
the default draw of every full run, four further draws judged the GDS of route-6, each
with ``signoff run signoff/pelmo_mmp.toml --only drc --seed N`` and its own out folder.
They ran in the clone of signoff-8, whose final DEF is the same file as that of the
clean-checkout run signoff-9:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - judged markers
     - stock-class markers, not judged
     - minutes
   * - default (signoff-9)
     - 146
     - 0
     - 105,714
     - 17
   * - seed 1
     - 146
     - 0
     - 101,785
     - 20
   * - seed 2
     - 146
     - 0
     - 100,793
     - 20
   * - seed 3
     - 146
     - 0
     - 103,136
     - 15
   * - seed 4
     - 146
     - 0
     - 100,813
     - 14

The five draws judged 334 distinct windows, 46% of the die, and found no marker of a
judged rule. The windows were told apart by the tile of the die grid (33 by 22) that holds
the centre of each window's clipped metal. Seeds 1 and 2 ran side by side, and the
sign-off run that shared the machine with them was stopped by the kernel for lack of
memory. It was run again alone.

Four more draws, seeds 5 to 8, later judged the same GDS in the clone of signoff-11 and 12,
whose final DEF is again the same file, each on its own beside the mutant runs (seed 8 with
3 threads):

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - judged markers
     - stock-class markers, not judged
     - minutes
   * - seed 5
     - 146
     - 0
     - 102,974
     - 24
   * - seed 6
     - 146
     - 0
     - 101,363
     - 21
   * - seed 7
     - 146
     - 0
     - 103,268
     - 22
   * - seed 8
     - 146
     - 0
     - 101,386
     - 27

With the default draw of signoff-12 they judged 342 distinct windows, 47% of the die, by
the same count of tiles, and found no marker of a judged rule. The windows of seeds 1 to 4
were not kept, so the count over all nine draws was not made. It is at least 342.

Three more draws, seeds 9 to 11, judged the GDS of signoff-16 (commit c9db74b, the same
final DEF), each ``signoff run signoff/pelmo_mmp.toml --only drc --seed N --out
build/drc_seedN`` in its clone, three at a time:

.. list-table::
   :header-rows: 1

   * - draw
     - windows judged
     - judged markers
     - markers of rules not judged
     - minutes
   * - seed 9
     - 146
     - 0
     - 101,065
     - 15
   * - seed 10
     - 146
     - 0
     - 102,017
     - 15
   * - seed 11
     - 146
     - 0
     - 105,040
     - 16

With the default draw of signoff-16 they judged 307 distinct windows, 42% of the die, by
the same count of tiles, and found no marker of a judged rule. The windows of seeds 5 to 8
were removed with their clone's build before this count, so no union with the earlier
draws was formed.

Four more draws, seeds 12 to 15, judged the GDS of signoff-19 (commit 64b1f09, the same
final DEF) in its clone, with the same command, two at a time beside signoff-20:

.. list-table::
   :header-rows: 1

   * - draw
     - windows judged
     - judged markers
     - markers of rules not judged
     - minutes
   * - seed 12
     - 146
     - 0
     - 101,283
     - 17
   * - seed 13
     - 146
     - 0
     - 100,114
     - 17
   * - seed 14
     - 146
     - 0
     - 100,713
     - 11
   * - seed 15
     - 146
     - 0
     - 103,943
     - 12

With the default draw of signoff-20 they judged 347 distinct windows, 48% of the die, by
the same count of tiles, and found no marker of a judged rule. The windows of seeds 9 to
11 were removed with the clone of signoff-16, so this union covers the five draws of this
clone only.

Worst paths and margins of route-6
----------------------------------

The sign-off run signoff-8 of route-6 gave these five worst setup paths at SS in the
functional mode, and these five worst hold paths at FF, which are the same in both modes.
Classes follow the rules of ``make bank-table`` (port, macro, bank slice, return
multiplexer, protection forwarding, scheduler, scan).

.. list-table:: Setup at SS, functional mode
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - class
   * - ``u_commit_scheduler.g_place[14].place_entry[3]``
     - ``u_commit_scheduler.pick_second[2]``
     - +32.6
     - scheduler
   * - ``quote_tvalid``
     - ``u_quote_ingress.beat_data[1][128]``
     - +38.2
     - port
   * - ``trip_ready``
     - ``u_trip_sequencer.queue_count[3]``
     - +38.4
     - port
   * - ``u_commit_scheduler.g_place[3].place_entry[3]``
     - ``u_commit_scheduler.pick_second[7]``
     - +38.7
     - scheduler
   * - ``u_commit_scheduler.g_place[14].place_entry[3]``
     - ``u_commit_scheduler.pick_second[10]``
     - +39.0
     - scheduler

.. list-table:: Hold at FF, functional and shift modes
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - class
   * - ``u_bank_crossbar.g_bank[3].u_bank.g_entry[0].entry[97]``
     - ``u_bank_crossbar.g_bank[3].u_bank.hold_data[55]`` (SI)
     - +7.7
     - scan
   * - ``u_bank_crossbar.g_bank[3].u_bank.g_entry[0].entry[72]``
     - ``u_bank_crossbar.g_bank[3].u_bank.hold_data[39]`` (SI)
     - +7.9
     - scan
   * - ``u_bank_crossbar.walk_reg[55]``
     - ``u_bank_crossbar.walk_reg[14]`` (SI)
     - +8.0
     - scan
   * - ``u_book_egress.ready_seen``
     - ``u_book_egress.queue[2][55]`` (SI)
     - +8.1
     - scan
   * - ``u_bank_crossbar.g_bank[15].u_bank.hold_data[123]``
     - ``u_bank_crossbar.g_bank[15].u_bank.g_entry[0].entry[50]`` (SI)
     - +8.1
     - scan

Setup is limited by the commit scheduler's choice of a second message among the 16
places of its dispatch window, a path of logic inside the hub with no long wire. The two
port paths lost about 50 ps to the port hold pass: the beat register's D pin is shared by
the data bit, whose hold path got three BUFx2 (about 75 ps at SS), and by the ``quote_tvalid``
enable, whose setup path runs through them (``quote_tvalid`` had +87.9 ps in signoff-5).
Hold is limited by scan hops, a QN wired to the next flop's SI with no cell between. The
bank slices, the return multiplexer and the protection forwarding are not among the worst
paths of either kind (per-bank figures in Pelmo-MMP floorplan). Since the hub-side bank
columns limit neither setup nor hold, and the router leaves no violation, the trial that
thins the M6 straps over the macros was not run.

Sign-off from a clean checkout
------------------------------

Commit 1808fbd was cloned into a new folder beside the project, with ``build/`` linked to
an empty cache folder, and ``make signoff THREADS=8`` ran once from synthesis to the
project's own checks (run signoff-9). It took 36 minutes 46 seconds: about 5 minutes from
synthesis to the streamed GDS and the views, 30 minutes of sign-off and the own checks.
The report ended::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pelmo_mmp: 30 passed; not applicable: frozen, antenna, levels, faults

Against signoff-5 it adds the lock check (the clone stands beside the locked limits), the
rebuilt check of the committed views, and the record check against ``runs/signoff.csv``
as renewed by signoff-8 of the same layout. The own checks that followed all passed:
floorplan check with utilization 52.53% and the five planted faults caught, pin order,
scan shift of all 16 chains, four-state reset on the RTL and the routed netlist, and SLVT
at 8.03%. ``make bank-table`` and ``make handoff`` then ran on the same build, the latter
with its manifest naming commit 1808fbd, a clean work tree and the SIGNOFF PASS of this
run.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5 (route-4)
     - signoff-9 (route-6)
   * - setup at SS, functional
     - +32.6 ps
     - +32.6 ps
   * - hold at FF, both modes
     - +2.2 ps
     - +7.7 ps
   * - hold at TT
     - +7.1 ps
     - +14.7 ps
   * - placed cells
     - 79,651
     - 80,773
   * - cell area
     - 12,446 um2
     - 12,531 um2
   * - utilization after routing
     - 57.3%
     - 57.4%
   * - power on the workload
     - 188.2 mW
     - 188.3 mW
   * - static drop, VDD and VSS
     - 1.51%, 1.25%
     - 1.51%, 1.25%
   * - router violations, judged DRC markers
     - 0, 0
     - 0, 0
   * - clock latency at SS, skew, port skew
     - 323, 42.2, 25.9 ps
     - 323, 42.1, 25.9 ps

The release bars
----------------

``signoff run signoff/pelmo_mmp.toml --release`` then ran on the same build and checkout
(run signoff-10, 35 minutes). At a release only the design's own bench counts, and the
project has no other. It ended::

   PASS  routing      6 of 6 items passed, 2064 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pelmo_mmp: 30 passed; not applicable: frozen, antenna, levels, faults

Its notes, which are not failures, say what the command left out: the survivors of the
mutant draw were not tried for differences that no output uses, since the design is too
large; its comparison of the RTL with the netlists (check rtl) rests on 20,000 random
cycles for 20 of its 51,269 compare points (bits of ``u_exec_pipeline.check_percentage``
among them), so it is not a full proof there, while the equivalence run of CI proves the
placed netlist equal to the RTL; ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the
cells' pins with no device extracted; and the SRAMs are black boxes taken as their LEF
pins.

Not run in these records: the DRC of the 392 windows that no draw reached, antenna checks
(the kit has none), and any timing with macro views other than the typical one.

The release commit
------------------

Commits after 1808fbd changed only the testbench (the last mutant cases), the documents
and the tools' notes, so commit a54cae1 was taken through the same two runs in a fresh
clone. ``make signoff THREADS=8`` (run signoff-11) took 42 minutes 31 seconds beside the
CI run and gave the same final DEF, byte for byte, as signoff-9::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pelmo_mmp: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed again. The layout figures equal those of signoff-9. The bench
figures moved with the new cases: the workload gives 1.242 entries a cycle and, with its
activity, 189.0 mW (188.3 mW in signoff-9) and 1.51% of static drop on VDD, all within the
record's 2% of ``runs/signoff.csv``. ``signoff run --release`` on the same build and
checkout (run signoff-12, 41 minutes) ended::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pelmo_mmp: 30 passed; not applicable: frozen, antenna, levels, faults

Commit a54cae1 is Release 1.0.

The bench of Release 1.1
------------------------

Commit df5dbba changes only the testbench and the interface (Pelmo-MMP project checks,
section Testbench mutants, and review row T3), so it was taken through the same two runs
in a fresh clone. The first ``make signoff THREADS=8`` (run signoff-13) was stopped by the
kernel for lack of memory ten minutes in, when four mutant runs of 4 threads each started
beside it. The clone's build folder was emptied and the run repeated with nothing beside
it (run signoff-14, 37 minutes 58 seconds). It gave the same final DEF, byte for byte, as
signoff-9 and signoff-11::

   PASS  gatesim      24 of 24 items passed, 880 s
   PASS  mutants      2 of 2 items passed, 1021 s
   PASS  routing      6 of 6 items passed, 2049 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pelmo_mmp: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed. The figures equal those of signoff-11: setup +32.6 ps at SS, hold
+7.7 ps at FF, 189.0 mW on the workload, 1.51% of static drop on VDD, 1.242 entries a
cycle and a 6-cycle grant. The twelve bench runs took 6.2 seconds of simulation together
here, and the gate-level check of all twelve on both netlists took 880 seconds. ``signoff
run --release`` on the same build and checkout (run signoff-15, 34 minutes) ended::

   PASS  mutants      2 of 2 items passed, 1091 s
   PASS  routing      6 of 6 items passed, 2021 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pelmo_mmp: 30 passed; not applicable: frozen, antenna, levels, faults

Its mutant check counts the design's own bench on the default draw, 27 of 30 and 15 of 20.
``make handoff`` then ran on the same build, with its manifest naming commit df5dbba, a
clean work tree and the SIGNOFF PASS of signoff-14. Commit df5dbba is Release 1.1.

The bench of Release 1.2
------------------------

Commits 36173dd, 1b9802b and c9db74b change only the testbench (Pelmo-MMP project checks,
section Testbench mutants), so commit c9db74b was taken through the same two runs in a
fresh clone, with nothing beside them. ``make signoff THREADS=8`` (run signoff-16, 33
minutes 52 seconds) gave the same final DEF, byte for byte, as signoff-9, signoff-11 and
signoff-14, and ended::

   PASS  mutants      2 of 2 items passed, 1142 s
   PASS  gatesim      24 of 24 items passed, 1686 s
   PASS  routing      6 of 6 items passed, 1833 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pelmo_mmp: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed, with the figures of signoff-9. The layout figures equal those of
signoff-11: setup +32.6 ps at SS, hold +7.7 ps at FF, 189.0 mW on the workload, 1.51% of
static drop on VDD, 1.242 entries a cycle and a 6-cycle grant. The twelve bench runs took
15.0 seconds of simulation together here (the window run's 516 ticks are most of it), and
the gate-level check of all twelve on both netlists took 1,686 seconds, against 880 in
signoff-14. ``signoff run --release`` on the same build and
checkout (run signoff-17, 29 minutes) ended::

   PASS  mutants      2 of 2 items passed, 996 s
   PASS  gatesim      24 of 24 items passed, 1592 s
   PASS  routing      6 of 6 items passed, 1730 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pelmo_mmp: 30 passed; not applicable: frozen, antenna, levels, faults

Its mutant check counts the design's own bench on the default draw, 27 of 30 and 15 of 20.
``make handoff`` ran between the two on the same build, with its manifest naming commit
c9db74b, a clean work tree and the SIGNOFF PASS of signoff-16. Commit c9db74b is Release
1.2.

The bench of Release 1.3
------------------------

Commit f6357c0 adds two timing rules to the testbench, and commit 8144946 before it states
both timings in the interface: the readys rise at the 265th rising edge after ``rst_n``
rises, and a trip event follows its grant by three cycles (Pelmo-MMP project checks,
section Testbench mutants). The RTL, constraints and flow are unchanged.

``make signoff THREADS=8`` in a fresh clone of f6357c0 (run signoff-18, 38 minutes, with
two mutant runs beside it) failed one check::

   FAIL  gatesim      23 of 24 items passed, 1856 s
           fail final/test=window,cycles=1400000: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
   SIGNOFF FAIL pelmo_mmp (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, levels, faults

The routed netlist simulates at about 1.05 us of simulated time a second in the window
run, against about 17 on the synthesized one, so its 1.25 million cycles (1,176 us) take
about 19 minutes alone and did not finish within the 20 minutes that the command gives a
gate-level run when other runs shared the cores. Every other check of the command passed,
with the figures below, and the project's own checks did not run, since make stopped at
the failure. The ``--release`` run that followed in the same script was cut short when
the clone was removed for the next attempt, and gives no result. Commit 64b1f09 doubles every time-out of the command (``patience = 2`` in
the sign-off configuration) and changes nothing else.

``make signoff THREADS=8`` in a fresh clone of 64b1f09 (run signoff-19, 36 minutes 3
seconds, with CI beside it for 12 of them) gave the same final DEF, byte for
byte, as signoff-9, 11, 14 and 16, and ended::

   PASS  mutants      2 of 2 items passed, 1205 s
   PASS  routing      6 of 6 items passed, 1826 s
   PASS  gatesim      24 of 24 items passed, 1929 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pelmo_mmp: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed: the floorplan check with its five planted faults, the pin order,
16 chains of 995 or 996 flops shifting through, the four-state reset on the RTL and on the
netlist (readys up 265 cycles after ``rst_n`` rose), and an SLVT share of 8.03% of 80,773
cells. The layout figures are those of signoff-16: setup +32.6 ps at SS, hold +7.7 ps at
FF, 189.0 mW on the workload, 1.242 entries a cycle and a 6-cycle grant. The twelve bench
runs took 10.5 seconds of simulation together, and the gate-level check of all twelve on
both netlists took 1,929 seconds.
``signoff run --release`` on the same build and checkout, with its own out folder (run
signoff-20, 43 minutes, with two DRC draws beside it), ended::

   PASS  mutants      2 of 2 items passed, 1701 s
   PASS  gatesim      24 of 24 items passed, 2261 s
   PASS  routing      6 of 6 items passed, 2560 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pelmo_mmp: 30 passed; not applicable: frozen, antenna, levels, faults

Its mutant check counts the design's own bench on the default draw, 27 of 30 and 15 of 20.
``make handoff`` ran between the two on the same build, with its manifest naming commit
64b1f09, a clean work tree and the SIGNOFF PASS of signoff-19. Commit 64b1f09 is Release
1.3.

CI
--

``.ci/run`` ran in a fresh clone of commit a54cae1 with an empty HOME and 8 threads, beside
a full sign-off run, in 14 minutes: the sign-off command's lock, design, bench, mutants
(27 of 30 and 15 of 20) and coverage (100%) checks, synthesis to placement, the proof of
the placed netlist against the RTL (EQUIVALENT), the early checks on the placed DEF, and
the floorplan check with its planted faults. The lock check did not apply there, since the
clone did not stand beside the locked limits; the clean-checkout runs above compared it.

With the bench of Release 1.1, ``.ci/run`` ran in a fresh clone of commit 92be1ab beside the
project, with an empty HOME and 8 threads and nothing beside it, in 9 minutes. The same
checks passed, the mutants with 27 of 30 and 15 of 20 and coverage at 100%, and the lock
check passed there.

With the bench of Release 1.2, ``.ci/run`` ran in a fresh clone of commit 7e42f6e (the
release commit c9db74b with the checks chapter and review table brought up to it) beside
the project, with an empty HOME and 8 threads and nothing beside it, in 7 minutes 11
seconds. The same checks passed: lock, design, bench (10.0 seconds of simulation),
coverage (100% of lines and branches), mutants (27 of 30 and 15 of 20), synthesis to
placement, the proof of the placed netlist (EQUIVALENT), the early checks and the
floorplan check with its planted faults.

With the bench of Release 1.3, ``.ci/run`` ran in a fresh clone of commit 4c5e4af (commit
64b1f09 with the checks chapter and review table brought up to it) beside the project,
with an empty HOME and 8 threads, beside signoff-19, in 11 minutes
59 seconds. The same checks passed: lock, design, bench, coverage (100% of lines and
branches), mutants (27 of 30 and 15 of 20), synthesis to placement, the proof of the
placed netlist (EQUIVALENT), the early checks and the floorplan check with its planted
faults.
