Release 1.5: the testbench, its proofs and the sign-off in sequence
===================================================================

Release 1.5 changes no RTL, constraint, flow script or layout. These runs decided its
testbench cases, its proofs and the way ``make signoff`` judges the two levels.

Memory of one sign-off run
--------------------------

The ``make signoff`` of Release 1.4 judged both levels side by side with 7 jobs each, and on
a machine of 47 GB the kernel killed the ECO level's run for memory. Run meas-1 judged the
ECO level of Release 1.4 alone on the build of its clean checkout, with 7 jobs, under
``scripts/mem_peak.py``, while mutant runs, syntheses and proofs of this release shared the
machine::

   mem_peak: signoff run signoff/pelmo_mmp_eco1.toml ...: peak_tree_gb 25.6 peak_process_gb 15.9 peak_process python3 peak_machine_gb 44.8 elapsed_s 4282 exit 0

The sign-off command's own process held 15.9 GB, and its whole tree at most 25.6 GB, summed
over processes. Two such runs side by side need about 51 GB, more than the machine has. An
earlier attempt with 12 jobs on the Release 1.3 level was stopped after 10 minutes, when the
machine had 35 GB in use and its own process held 10.9 GB. ``make signoff`` now runs the
levels one after the other, each with 7 jobs.

Mutant runs of the final benches
--------------------------------

Each run is ``signoff run CONFIG -j 2 --only lock,design,bench,mutants`` on commit
c246ba5, with ``--seed N`` where a draw is named and ``coverage`` added for the default
draw, into ``build/mut15/NAME``. Four ran side by side, beside the clean-checkout ``make
signoff``.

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

On the benches of Release 1.4 the default draw gave 27 of 30 and 15 of 20 at the Release
1.3 level and 28 of 30 and 15 of 20 at the ECO level, draw 12 gave 26 of 30 and 16 of 20,
and draw 18 gave 27 of 30 and 14 of 20 (signoff-30 and signoff-31, and the checks chapter).
Draw 21 was last run as held out on Release 1.2's bench, with 26 of 30 and 18 of 20, and no
case of this release was written while looking at its survivors. The draw 17 run failed its
mutant check on the control bar, as expected, and the others passed.

Every bench run passed with no mutant in each of them. The default draw's runs give
coverage of 100% of lines and branches at both levels. The figure ``rtl_simulation_s`` of
the twelve runs together was 16.5 s at the Release 1.3 level and 18.4 s at the ECO level
(``default`` and ``eco1_default``), against 40 s allowed.

Caught in these runs, with the run that failed:

.. list-table::
   :header-rows: 1

   * - mutant
     - run that caught it
     - first failure
   * - default draw, 15 (both levels)
     - ``test=latency``
     - a request on an ask of a held merge write refused where it was due
   * - default draw, 25
     - ``test=hot_bank`` (Release 1.3 level), ``test=validation`` (ECO level)
     - a maker tripped on its series limit before its last execution
   * - default draw, 100 (both levels)
     - ``test=latency``
     - a remaining size that had come back after a write-back
   * - draw 12, 15
     - ``test=latency``
     - as mutant 100 of the default draw
   * - draw 18, 100
     - ``test=ordering,cycles=150000``
     - 55 grants between two message packets

Proofs of mutated copies
------------------------

``make mutant-proofs`` ran once for eleven survivors on commit eafd62a, two proofs at a time
with 4 threads and 600 seconds each, after an unchanged copy with the register files as
logic had proved equal in 32 seconds and the planted grant status fault had ended not equal
in 77 seconds. The target's summary of the eleven (the checker's own lines stand in the
tools chapter, section Log excerpts of Release 1.5)::

   draw17_99: first difference at u_bank_crossbar.g_bank[9].u_bank.u_ram.ram.we_in
   mutant proofs: 11 of 11 did not end as expected (exit 0, or 1 for none)

Ten proofs ended undecided, with the budget spent and no relation found between the
registers, and draw 17's mutant 99 differs only at a bank macro's write enable. The table
of all eleven is in Pelmo-MMP project checks, section Testbench mutants. No longer budget
was tried.

Planted faults of the checks
----------------------------

``make bench-assertion-planted`` failed its ``latency`` run on the planted assertion at
line 279 of the copied ``slot_bank.sv``, as it must, and the run printed BENCH PASS after
it, so only the simulator's exit status and its assertion line show the failure.

``make equivalence-planted`` on the Release 1.4 build (commit 073ec23) swapped pins A1 and B
of the AOI21 cell at the data pin of the ``exec_req_ready`` register and ended as it must,
in about two minutes::

   planted: exec_req_ready <- output16229 (BUFx2_ASAP7_75t_R) <- _065963_ (INVx2_ASAP7_75t_R) <- \u_exec_pipeline.exec_req_ready$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R); data gate _090868_ (AOI21x1_ASAP7_75t_L), pins A1 (_047664_) and B (_039893_) swapped
   counterexample: exec_req_ready differs in frame 17, reset included (256 inputs given)

The clean-checkout make signoff
-------------------------------

Runs signoff-32 and signoff-33 are one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
from a clean clone of commit c246ba5 with an empty build folder, which rebuilt the flow from
synthesis, judged the Release 1.3 level and then the ECO level at the release bars with 7
jobs each, and ran the own checks, the four proofs and both levels' bench in the project's
simulator. The mutant runs above shared the machine during the first 40 minutes of the
Release 1.3 level.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-32, Release 1.3 level
     - signoff-33, ECO level
   * - verdict
     - SIGNOFF PASS, 30 checks passed (frozen, antenna, levels and faults not applicable)
     - SIGNOFF PASS, 31 checks passed (antenna, levels and faults not applicable)
   * - time of the sign-off run
     - 3,525 s
     - 3,192 s
   * - peak memory of the run's process tree (its largest process)
     - 20.6 GB (13.6 GB)
     - 25.5 GB (16.5 GB)
   * - peak memory in use on the machine
     - 35.3 GB, with four mutant runs beside it
     - 26.3 GB
   * - final DEF
     - MD5 aac39328..., that of Release 1.4
     - MD5 395f7197..., that of Release 1.4
   * - setup and hold slack
     - +32.6 ps at SS, +7.7 ps hold at FF
     - +32.6 ps at SS, +7.7 ps hold at FF
   * - power, IR drop
     - 189.0 mW, 1.51%
     - 189.0 mW, 1.51%
   * - frozen figures
     - not applicable
     - 1 cell added, none removed, moved or resized, 4 nets routed again
   * - mutants of the default draw
     - 29 of 30 and 16 of 20
     - 29 of 30 and 16 of 20
   * - ``rtl_simulation_s``
     - 16.5 s
     - 18.7 s
   * - slowest gate-level run
     - ``window`` on the final netlist, 1,048 s from the all-ones start
     - ``window`` on the final netlist, 1,035 s
   * - new cases at gate level, final netlist
     - ``latency`` 39 to 67 s, ``hot_bank`` 18 to 24 s, ``ordering`` 127 to 183 s
     - ``latency`` 37 to 40 s, ``hot_bank`` 19 to 23 s, ``ordering`` 78 to 86 s

Lines of the two sign-off runs (``build/signoff_pelmo_mmp.out`` and
``build/signoff_pelmo_mmp_eco1.out``)::

   PASS  gatesim      24 of 24 items passed, 2573 s
   PASS  drc          3 of 3 items passed, 3420 s
   PASS  mutants      2 of 2 items passed, 3509 s
   SIGNOFF PASS pelmo_mmp: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  frozen       6 of 6 items passed, 426 s
   PASS  gatesim      24 of 24 items passed, 2693 s
   PASS  mutants      2 of 2 items passed, 3177 s
   SIGNOFF PASS pelmo_mmp_eco1: 31 passed; not applicable: antenna, levels, faults

A gate-level run is given 20 minutes, doubled by ``patience = 2``, so the slowest run used
44% of its 40 minutes. The new cases lengthened ``latency`` from about 3 s to at most 67 s
and ``hot_bank`` from about 3 s to at most 24 s at gate level.

The own checks passed on both final netlists (16 chains shift, reset on the RTL and the
netlist, SLVT 8.03% of 80,773 and 80,774 cells, floorplan and pin-order checks with their
planted faults failing as they must). Both final netlists were proved equivalent to their
RTL, the mismatched pair ended without an answer at its budget of 1,200 seconds, as
expected, and the planted difference ended not equivalent with a counterexample in about
two minutes::

   planted: exec_req_ready <- output16229 (BUFx2_ASAP7_75t_R) <- _065963_ (INVx2_ASAP7_75t_R) <- \u_exec_pipeline.exec_req_ready$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R); data gate _090868_ (AOI21x1_ASAP7_75t_L), ...
   counterexample: exec_req_ready differs in frame 17, reset included (256 inputs given)

Both levels' twelve bench runs passed in the project's simulator, and the target ended::

   make signoff: both levels and every own check passed

It ran from 12:47 to 15:11 UTC, 8,624 seconds, and its largest single process held
17.3 GB (``/usr/bin/time -v``). ``make handoff`` and ``make handoff-eco1`` on the same build
wrote manifests naming commit c246ba5, a clean work tree, SIGNOFF PASS and a LEF equal to
that of Release 1.3.

Not run: ``signoff run --release`` apart from ``make signoff``, since both sign-off runs of
``make signoff`` were release runs, each with its own out folder
(``build/signoff/pelmo_mmp`` and ``build/signoff/pelmo_mmp_eco1``). No plain run of either
level was made from this checkout; the plain mutant runs above cover the default draw at
both levels. CI of the release commit had not run when this was written. ``make ci`` from a clean clone
of commit 46e9fce with an empty build folder, with an empty ``HOME``, passed in 1,102 s on
the same machine, with the bench of both levels in the project's simulator and the planted
assertion failing as it must.

