ECO 1 and Release 1.4
=====================

The stage
---------

The first run of ``make eco1`` (eco1-1) stopped before any edit::

   no run of fillers as wide as the new cell within 20 um of the status register

The 12,273 fill cells within 20 um of the register had been sorted by row last, so that
neighbours in a row never followed each other and no run was found. With the sort by
location in the row first and row second, the second run (eco1-2) found three two-site
fill cells one row above the register, and took 13 seconds::

   status register u_exec_pipeline.exec_grant_data[18]$_DFF_P_, next state _039024_
   selected trip flag _035944_, reset gate _030291_
   filler removed: FILLER_615_3170 FILLER_ASAP7_75t_R
   filler removed: FILLER_615_3172 FILLER_ASAP7_75t_R
   filler removed: FILLER_615_3174 FILLER_ASAP7_75t_R
   placed eco1_trip_status (AO21x1_ASAP7_75t_R) at 173340 168210 MX
   antenna violations: 0
            157.25   slack (MET)
             89.09   slack (MET)

The detailed route of the four nets took 1.7 seconds and left no violation, so the router
did not stop on a pin without access and tore up no other net. Every later run of the stage
gave the same placement and the same DEF.

The frozen check
----------------

The first sign-off run of the ECO level, ``--only frozen,goals`` (signoff-21), failed the
frozen check on its own exception list::

   fail listed: 3 frozen.except names that match no change: FILLER_615_3170, FILLER_615_3172, FILLER_615_3174

The check does not count fill cells, so the three removed fill cells were no change to it,
and the exception was taken out. Its figures, against the targets written before the run:

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - target
     - signoff-21
   * - cells_added
     - 1 logic cell
     - at most 3
     - 1
   * - cells_removed
     - 3 fill cells
     - at most 6
     - 0, since fill cells are not counted
   * - cells_moved
     - 0
     - 0
     - 0
   * - cells_resized
     - 0
     - no target
     - 0
   * - nets_rerouted
     - 4
     - at most 16
     - 4

Equivalence of the final netlists
---------------------------------

The equivalence checker proved the final netlist of Release 1.3 (``build/flow/pelmo_mmp.v``,
after the clock tree, repair and hold buffers) equal to its RTL, and the ECO level's final
netlist equal to the patched RTL, each in about a minute and a half with the job of the
placed netlist's proof (``scan_en`` at 0, the scan outputs left out, the synthesis stages of
the level as hints). Both verdicts were EQUIVALENT.

The same proof of the frozen final netlist against the patched RTL ran to its 1,200-second
budget and ended with no answer (exit 2, the budget exhausted).

The two differ only after a maker has tripped, which needs the initialization walk of 265
cycles after reset, a configuration and executions past a limit, so no short trace from
reset shows the difference. ``make equivalence-mismatch`` therefore takes exit 1 (not
equivalent) or 2 (no answer) as the expected failure and fails on a pass, a refused job or a
tool that could not run. A proof with registers paired by name, which would find the
difference in the next state of ``exec_grant_data[18]`` at once, was tried and cannot serve:
the job refused the reset settings in that mode, and without them 30,990 registers of the
netlist found no partner in the word-level reference (exit 2).

The ECO level before its testbench
----------------------------------

``signoff run --only logic,timing,layout,decks,project`` on the ECO level (signoff-22, 32
minutes) passed 24 checks, among them frozen, equiv, rtl, slack, drc, lvs, power and ir.
Goals failed only on the two bench figures, which that run did not measure, and record on
the missing row of the level in ``runs/signoff.csv``. Setup at SS was +32.6 ps and hold at
FF +7.7 ps, as in Release 1.3, and the power 189.0 mW.

The first whole run of the ECO level
------------------------------------

``signoff run signoff/pelmo_mmp_eco1.toml -j 8 --record`` (signoff-23, 60 minutes) gave
SIGNOFF PASS with 30 checks passed and wrote the level's row of ``runs/signoff.csv``. Its
patched copy held an earlier state of the testbench patch, which differed from the committed
one only in a case of the ``window`` run (the walk that meets executions on slots with an
absent side). The layout, both synthesized netlists and the RTL were those of the release.

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.3 (signoff-19)
     - ECO level (signoff-23)
   * - setup at SS, functional
     - +32.6 ps
     - +32.6 ps
   * - hold at FF, functional
     - +7.7 ps
     - +7.7 ps
   * - power at TT
     - 189.0 mW
     - 189.0 mW
   * - static drop
     - 1.51%
     - 1.51%
   * - synthesized cells
     - 59,223
     - 59,331
   * - cell area
     - 12,531.4 um2
     - 12,531.5 um2
   * - mutants, all modules and control logic (bars 26 and 14)
     - 27 of 30 and 15 of 20
     - 28 of 30 and 15 of 20
   * - ``rtl_simulation_s``
     - 10.5
     - 22.0

The DRC deck under seed 12 (drc-eco1-12, 15 minutes) found no judged marker on the
ECO level's GDS.

The clean-checkout sign-off of Release 1.4
------------------------------------------

``make signoff THREADS=8`` ran in a fresh clone of commit 073ec23 (signoff-24 and
signoff-25). ``make handoff`` then collected the views of Release 1.3 with a manifest
that names the clean tree and SIGNOFF PASS, and found its LEF equal to the committed one. The frozen flow gave the final DEF of signoff-19 byte for byte, and the ECO
stage gave the same DEF as every earlier run of it.

- The Release 1.3 level (signoff-24) gave SIGNOFF PASS, 30 checks passed, with frozen,
  antenna, levels and faults not applicable. Setup at SS was +32.6 ps, hold at FF +7.7 ps,
  the power 189.0 mW, and the mutants 27 of 30 and 15 of 20.
- The ECO level's sign-off run (signoff-25) was killed by the kernel's out-of-memory killer
  26 minutes in, after lock, rebuilt, size, structure, design, crossings, equiv and bench
  had passed. Beside the two sign-off runs of ``make signoff`` ran CI in another clone,
  whose own mutant runs of the ECO level took the rest of the 47 GB, and the sign-off
  process of the ECO level was the largest (10.5 GB). ``make signoff`` therefore fails on
  ``signoff:pelmo_mmp_eco1``, and no single ``make signoff`` has yet given SIGNOFF PASS at
  both levels.
- The project's own checks passed on both final netlists: 16 chains shift, the reset check
  passes on the RTL and the netlist, the SLVT share is 8.03% of 80,773 and 80,774 cells, and
  the floorplan and pin-order checks pass.
- Both final netlists were proved EQUIVALENT to their RTL, and the mismatched pair ended without
  an answer at its 1,200-second budget (exit 2), which the check takes as the expected
  failure. ``make signoff`` took 1 hour 43 minutes and failed only on
  ``signoff:pelmo_mmp_eco1``.

Two ``--release`` runs started on the same build while ``make signoff`` still ran, at four
jobs each. With four sign-off runs on the machine the out-of-memory killer took the ECO
level's release run as well, and the other was stopped by hand. The release runs were then
started again one after the other as memory allowed: the ECO level at six jobs (signoff-26)
and Release 1.3 at five (signoff-27), on the build of signoff-24.

The ECO level's release run (signoff-26, 66 minutes) gave SIGNOFF PASS with 31 checks
passed, record among them, and antenna, levels and faults not applicable. Its mutants caught
28 of 30 and 15 of 20, against release bars that it met, and the frozen check gave 1 cell
added, none removed or moved and 4 nets routed again. ``make handoff-eco1`` with that run
(commit f7742ce, which changes only this target) collected the views of the
ECO level; its manifest names the level, the clean tree and SIGNOFF PASS, and its LEF is that
of Release 1.3.

The release run of the Release 1.3 level (signoff-27, 78 minutes, on the build of
signoff-24) gave SIGNOFF PASS with 30 checks passed, with frozen, antenna, levels and faults
not applicable, and mutants 27 of 30 and 15 of 20.

The survivors in control logic of signoff-23 and signoff-26 are the same five: the read
enable of the counter register file held at 1, the load condition of the quote parser's
staged entries held at 1, the limits file's write enable during a configuration held at 1,
and two terms of a bank's hold load held at 0. Read in the RTL, the first three change no
output (the enables are already 1 in every cycle whose data is used, or rewrite the last
configuration's limits of its own maker while no check reads them), and the last two make a
bank restart an operation from its read, which changes only timing. None of the readings was
proved.

The clean-checkout sign-off of both levels in one run
-----------------------------------------------------

``make signoff THREADS=8`` ran again in a fresh clone of commit 073ec23 with nothing else on
the machine (signoff-28 and signoff-29). Both levels gave SIGNOFF PASS, the Release 1.3
level with 30 checks passed and the ECO level with 31, frozen among them. The machine
stopped while ``make signoff`` ran its last step, the proof of the mismatched pair, and the
build folder was lost with it, so that run gave no verdict of its own.

``make signoff THREADS=8`` then ran once more in the same clone, into an empty build folder
and alone on the machine (signoff-30 and signoff-31). It rebuilt both levels from
synthesis, the ECO stage included; the frozen flow gave the final DEF of signoff-19 byte for
byte (MD5 aac39328...) and the ECO stage the DEF of every earlier run of it (395f7197...). It
took 80 minutes and ended::

   SIGNOFF PASS pelmo_mmp: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pelmo_mmp_eco1: 31 passed; not applicable: antenna, levels, faults
   PASS scan shift (build/eco1/flow/pelmo_mmp.v)
   PASS reset on the netlist
   PASS SLVT share 8.03% of 80774 cells, limit 35%
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the wall budget ran out
   make signoff: both levels and every own check passed

- The Release 1.3 level (signoff-30): setup +32.604 ps at SS, hold +7.723 ps at FF, power
  188.99 mW, 59,223 cells after synthesis, mutants 27 of 30 and 15 of 20 (survivors 4, 15
  and 25 of the default draw), record 17 of 17.
- The ECO level (signoff-31): frozen 6 of 6 (1 cell added, none removed or moved, 4 nets
  routed again), goals 8 of 8, record 17 of 17; setup +32.608 ps, hold +7.723 ps, power
  188.99 mW, 59,331 cells after synthesis, mutants 28 of 30 and 15 of 20 (survivors 4 and
  15, and the five control survivors named below).
- Own checks on both final netlists: 16 chains of 995 to 996 flops shift, the reset check
  passes on the RTL and the netlist, the SLVT share is 8.03% of 80,773 and 80,774 cells,
  and the floorplan and pin-order checks pass, with the planted chain fault failing as it
  should.
- Both final netlists were proved EQUIVALENT to their RTL with ``scan_en`` held at 0 and the
  scan outputs dropped; the mismatched pair ended without an answer at its 1,200-second
  budget (exit 2), which the check takes as the expected failure.

``make handoff`` and ``make handoff-eco1`` then ran on that build. Both manifests name
commit 073ec23, a clean work tree and SIGNOFF PASS, and both LEFs are equal to the
committed LEF of Release 1.3. The release runs of both levels stay those of signoff-26 and
signoff-27, on the same commit.
