Pelmo-MMP releases
==================

Pelmo-MMP is released as levels that ``make signoff`` rebuilds from a clean checkout and
judges one after the other. Release 1.3 is the frozen block ``pelmo_mmp``, Release 1.4 adds
the ECO level ``pelmo_mmp_eco1`` on its routed database, Release 1.5 changes the testbench
and the sign-off of both levels but neither layout, Release 1.6 adds the speed grade,
Release 1.7 repairs the RTL at both levels in use, and Release 1.8 mends the scrub at both.
Pelmo-MMP interface describes Release 1.8. Release 1.3 gave a tripped maker's execution
status 1, Releases 1.3 to 1.6 have the four faults that Release 1.7 mends, and Releases 1.3
to 1.7 stop the scrub while a sweep row waits for the book stream.

Release 1.8
-----------

Release 1.8 is commit 1ba4ac9, and later commits add only records and documents. It
mends a fault that every earlier release has (Pelmo-MMP design review, section Review of
Release 1.7 as landed): while ``book_tready`` was held low, a sweep row waited for egress to
take its deletes and held every scrub row behind it, so after 15 ticks no row was scrubbed
and a series record read as in the window again once the tick number wrapped. The mend is
``eco/scrub.patch``, applied after ``eco/eco2.patch``, with the case ``+test=scrub_stall``,
which fails on the RTL of Release 1.7. It adds 130 registers, so both levels in use are laid
out again with the settings of Release 1.7, in the outline, pins and LEF of Release 1.3. The
layouts of Release 1.7 rebuild at commit 363b7be.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
     - run
   * - verdicts at the release bars
     - SIGNOFF PASS at every level in use
     - ``pelmo_mmp_eco2`` SIGNOFF PASS (30 checks, record 17 of 17), ``pelmo_mmp_1150`` SIGNOFF PASS (30 checks, record 17 of 17)
     - signoff-50 and 51
   * - sign-off in a clean checkout
     - passes, within the machine's 47 GB
     - every step of ``make signoff`` passed, the speed grade's sign-off and the own checks
       started beside the end of the eco2 sign-off; 23.6 GB over a run's process tree at the peak
     - signoff-50 and 51
   * - the scrub fault
     - none
     - ``scrub_stall`` fails on the RTL of Release 1.7 at the scrub count's assertion and at
       slot B's grant, and passes on the mend in both simulators, at 16 and 12 banks, and at
       gate level in the sweep run
     - ``make scrub-bench-before``, ``make scrub-bench``, the gate-level runs of signoff-50 and 51
   * - rate and grant
     - 1.2 entries a cycle, within 7 cycles
     - 1.242 entries a cycle, 6 cycles at both levels
     - signoff-50 and 51
   * - ``pelmo_mmp_eco2``, setup and hold
     - 941 ps at SS, hold at FF
     - setup +35.7 ps at SS, hold +4.8 ps at FF (SS +16.9)
     - signoff-50
   * - speed grade, setup and hold
     - 870 ps at SS, hold at FF
     - setup +28.6 ps at SS, hold +6.9 ps at FF (SS +19.8)
     - signoff-51
   * - port registers
     - within 5% of the period of the mean arrival
     - within 14.9 ps at 941 ps (mean 293.3 ps at SS), within 23.0 ps at 870 ps (mean 311.1 ps)
     - signoff-50 and 51
   * - LEF
     - the pins of Release 1.3
     - the LEF of Release 1.3, byte for byte, at both levels
     - rebuilt check of signoff-50 and 51
   * - power and drop
     - 3% per rail
     - 189.4 mW, 1.51% VDD and 1.26% VSS at 941 ps; 205.3 mW, 1.64% VDD and 1.36% VSS at 870 ps
     - signoff-50 and 51
   * - own checks and proofs
     - pass
     - floorplan checks (52.60% and 52.75% under 53.0%), 16 chains, reset runs, SLVT 10.25%
       and 12.31%, both final netlists EQUIVALENT, the planted difference found
     - the clean checkout of signoff-50 and 51
   * - CI
     - about 20 minutes
     - 1,400 s from a clean clone of af970f7, beside other runs
     - local ``bash .ci/run``

Release 1.7
-----------

Release 1.7 is commit cf9c582, and later commits add only records and documents. It mends
four faults of the RTL that Releases 1.3 to 1.6 share (Pelmo-MMP design
review, section Review of Release 1.6 as landed): ticks lost while issue was held, a
chained or delayed message applied ahead of its first record, a tick in the initialization
walk that left ``exec_req_ready`` low, and deletes of a disabled maker ahead of the
configuration's record. The repair is ``eco/eco2.patch`` on the copy of ECO 1, with a case
for each fault that fails on the RTL of ECO 1. It adds registers, so both levels in use are
laid out again: ``pelmo_mmp_eco2`` at 941 ps with the block's own limits, and the speed grade
``pelmo_mmp_1150`` at 870 ps, whose scan chains now end on flops of the main clock tree.
Both keep the outline, pins and LEF of Release 1.3, and both modes' constraints are handed
over as the final database resolves them. Releases 1.3 and 1.4 are no longer built; their
metal ECO, sign-off and DEF comparison run at commit 23493ee.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
     - run
   * - verdicts at the release bars
     - SIGNOFF PASS at every level in use
     - ``pelmo_mmp_eco2`` SIGNOFF PASS (30 checks, record 17 of 17), ``pelmo_mmp_1150`` SIGNOFF PASS (30 checks, record 17 of 17)
     - signoff-44 and 45
   * - ``make signoff`` from a clean checkout
     - passes, within the machine's 47 GB
     - passed as a whole in 9,589 s with 8 threads, the two sign-off runs one after the
       other, 21.7 GB over a run's process tree at the peak
     - signoff-44 and 45
   * - the four faults
     - none
     - each case fails on the RTL of ECO 1 with its fault's message and passes on the repair,
       in both simulators, at 16 and 12 banks
     - ``make eco2-bench-before``, the bench runs of signoff-44 and 45
   * - rate and grant
     - 1.2 entries a cycle, within 7 cycles
     - 1.242 entries a cycle, 6 cycles at both levels
     - signoff-44 and 45
   * - ``pelmo_mmp_eco2``, setup and hold
     - 941 ps at SS, hold at FF
     - setup +50.0 ps at SS, hold +5.6 ps at FF (SS +20.2)
     - signoff-44
   * - speed grade, setup and hold
     - 870 ps at SS, hold at FF
     - setup +26.8 ps at SS, hold +7.0 ps at FF (SS +25.3)
     - signoff-45
   * - port registers
     - within 5% of the period of the mean arrival
     - within 22.2 ps at 941 ps (mean 320.6 ps at SS), within 16.1 ps at 870 ps (mean 304.3 ps)
     - signoff-44 and 45
   * - LEF
     - the pins of Release 1.3
     - the LEF of Release 1.3, byte for byte, at both levels
     - rebuilt check of signoff-44 and 45
   * - power and drop
     - 3% per rail
     - 189.0 mW, 1.51% VDD and 1.25% VSS at 941 ps; 205.0 mW, 1.64% VDD and 1.35% VSS at 870 ps
     - signoff-44 and 45
   * - own checks and proofs
     - pass
     - floorplan checks (52.61% and 52.73% under 53.0%), 16 chains, reset runs, SLVT 13.59%
       and 16.49%, both final netlists EQUIVALENT, the planted difference found
     - the ``make signoff`` of signoff-44 and 45
   * - CI
     - about 20 minutes
     - 1,258 s from a clean clone of cf9c582, beside the flows of the clean-checkout run
     - local ``bash .ci/run``

Release 1.6
-----------

Release 1.6 is commit ba4d542. It adds the 1.15 GHz speed grade ``pelmo_mmp_1150``, the
design of Release 1.4 implemented again at 870 ps as a level of its own beside the released
levels. Its RTL is the ECO level's patched copy, unchanged, in the outline, pin field and
macro positions of Release 1.3. Synthesis, scan, floorplan, power grid, placement, clock
tree, routing, hold repair, fill, GDS and views run again with the released scripts, and
every difference stands behind a setting in ``flow/pelmo_mmp_1150.tcl`` whose default leaves
the released stages as they were (Pelmo-MMP specification, section Speed grade, and
Pelmo-MMP design review, section Review of the speed grade plan). The README now holds one
targets table with a column for each level, and the release sections moved here.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
     - run
   * - verdicts at the release bars
     - SIGNOFF PASS at every level
     - Release 1.3 level SIGNOFF PASS (30 checks), ECO level SIGNOFF PASS (31 checks,
       frozen 6 of 6, goals 8 of 8), speed grade SIGNOFF PASS (30 checks, record 17 of 17)
     - signoff-35 to 37
   * - ``make signoff`` from a clean checkout
     - passes, within the machine's 47 GB
     - passed as a whole in 11,545 s with 8 threads, the sign-off runs one after the
       other, 26.9 GB over a run's process tree at the peak
     - signoff-35 to 37
   * - released final DEFs
     - those of Release 1.4
     - byte for byte (MD5 aac39328 and 395f7197), ``make released-defs``
     - signoff-35 and 36
   * - speed grade, setup and hold
     - 870 ps at SS, hold at FF
     - setup +28.4 ps at SS (TT +162.0), hold +6.5 ps at FF (SS +20.7)
     - signoff-37
   * - speed grade, port registers and clock
     - within 43.5 ps of the mean arrival
     - within 18.8 ps, mean arrival 293.6 ps at SS, skew 41.1 ps
     - signoff-37
   * - speed grade, LEF
     - the pins of Release 1.3
     - the LEF of Release 1.3, byte for byte
     - ``make handoff-1150`` after signoff-37
   * - speed grade, own checks and proof
     - pass
     - floorplan check (52.72% under 53.0%), 16 chains, reset run, SLVT 14.07%, final
       netlist EQUIVALENT
     - the ``make signoff`` of signoff-35 to 37
   * - speed grade, power and drop
     - 3% per rail
     - 204.6 mW on the workload at 870 ps, 1.63% on VDD, 1.35% on VSS
     - signoff-37

Release 1.5
-----------

Release 1.5 is commit c246ba5. It keeps the RTL, constraints, flow and layouts of Release
1.4. Both final DEFs are byte for byte those of Release 1.4, and the patched copy of the ECO
level has the RTL of Release 1.4. The release adds cases to the testbench of both levels for
survivors of the mutant draws, an upper end of the service between messages in the
interface, which the bench judges, proofs of mutated copies of the RTL, the bench in the
project's simulator with the RTL's assertions, a final-netlist proof that must find a
planted difference, and a ``make signoff`` that judges the levels one after the other
(Pelmo-MMP project checks, sections Equivalence of the final netlists, Assertions and
Testbench mutants, and Pelmo-MMP design review, section Review of Release 1.4).

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
     - run
   * - verdicts at the release bars
     - SIGNOFF PASS at both levels
     - Release 1.3 level SIGNOFF PASS (30 checks), ECO level SIGNOFF PASS (31 checks, frozen
       6 of 6, goals 8 of 8), both at ``--release``
     - signoff-32 and signoff-33
   * - ``make signoff`` from a clean checkout
     - passes, within the machine's 47 GB
     - passed as a whole in 2 hours 24 minutes with 8 threads, and the sign-off runs peaked
       at 20.6 and 25.5 GB over their process trees, one after the other
     - signoff-32 and signoff-33
   * - final DEFs
     - those of Release 1.4
     - byte for byte (MD5 aac39328... and 395f7197...), with 1 cell added, none moved and
       4 nets routed again at the ECO level
     - signoff-32 and signoff-33
   * - mutants of the default draw
     - 26 of 30 and 14 of 20 at both levels
     - 29 of 30 and 16 of 20 at both levels (Release 1.4: 27 or 28 of 30 and 15 of 20),
       held-out draw 21 26 of 30 and 19 of 20 at both levels
     - mutant runs ``build/mut15/default`` and ``eco1_default`` (record "Release 1.5")
   * - slowest gate-level run
     - well inside its time-out
     - ``window`` on the final netlist, 1,048 s of its 40 minutes
     - signoff-32 and signoff-33
   * - CI
     - about 20 minutes
     - ``make ci`` from an empty build folder on commit 46e9fce passed in 1,102 s on the
       machine of signoff-32 (CI of the landing of 48e6440: 978 s)
     - local ``make ci``

What was open at Release 1.5, or rested on estimates, is listed below. Draw 17, draw 11 and
the mutant proofs also stand as the project's own rows of ``signoff/pending``.

- Timing through the SRAMs, power and IR drop rest on the typical-only macro views and are
  estimates.
- DRC is judged on a draw of windows. Sixteen draws, the default and seeds 1 to 15, found
  no judged marker. The default draw with seeds 5 to 8 judged 342 of the die's 726
  windows (47%), with seeds 9 to 11 it judged 307 (42%), and with seeds 12 to 15 it judged
  347 (48%). No union over all draws was kept, and the rest of the die was not judged.
- Draw 17 stays at 13 of 20 in control logic, one short of its bar. Its seven survivors
  there were each tried in a proof of 600 seconds. Six ended undecided and one (mutant 99)
  differs only at a bank macro's write enable, at no port. Their readings stay unproved.
- The default draw's survivors 4, 94, 95 and 98 ended undecided in their proofs, and
  survivor 109 and draw 12's ``credit_one`` survivors are read, and seen in simulation, as
  changing only timing. None of them is proved.
- Draw 11's ``!cfg_done`` survivor is not caught. The case that aims at it trips the maker
  two cycles after the second application of the configuration ends.
- The proof on the mismatched pair ends without an answer at its budget. The proof on the
  planted difference shows that the proof finds a difference near reset.
- Survivors of the mutant draws that change no output include the clock gates' test
  enable, so clock-gate activity is not judged by the bench.
- ``make mutant-proofs`` fails while any of its proofs ends undecided.

Release 1.4
-----------

Release 1.4 is commit 073ec23. It is Release 1.3 with ECO 1, which refuses an execution of a
tripped maker with status 5 where Release 1.3 gave status 1 (ECO 1). The change is a patch in ``eco/`` applied to a copy, and a scripted
stage on the routed database of Release 1.3 that adds one AO21 cell on three fill cells'
sites and routes four nets again. Release 1.3 stays the frozen base, and ``make signoff``
rebuilds and signs off both levels, ``pelmo_mmp`` and ``pelmo_mmp_eco1``.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - measured
     - run
   * - verdicts
     - SIGNOFF PASS at both levels
     - Release 1.3 level SIGNOFF PASS (30 checks), ECO level SIGNOFF PASS (31 checks,
       frozen among them), in one ``make signoff`` from a clean checkout that passed as a
       whole
     - signoff-30 and signoff-31
   * - release bars
     - SIGNOFF PASS at both levels
     - ECO level SIGNOFF PASS (31 checks), Release 1.3 level SIGNOFF PASS (30 checks)
     - signoff-26 and signoff-27
   * - cells added, removed, moved
     - at most 3, 6 and 0
     - 1, 0 (fill cells are not counted) and 0
     - signoff-23, signoff-26
   * - nets routed again
     - at most 16
     - 4
     - signoff-23, signoff-26
   * - equivalence of the final netlists
     - proved at both levels, and the mismatched pair must not pass
     - both EQUIVALENT, the mismatched pair without an answer at its budget, as expected
     - the ``make signoff`` of signoff-30 and signoff-31
   * - grant-status path
     - 941 ps at SS, hold at FF
     - setup +157.3 ps (was +182.8), hold +89.1 ps (was +78.7)
     - ``make eco1``
   * - block slack
     - as Release 1.3
     - setup +32.6 ps at SS, hold +7.7 ps at FF, unchanged
     - signoff-23, signoff-26
   * - mutants of the ECO level
     - 26 of 30 and 14 of 20
     - 28 of 30 and 15 of 20 (at ``--release`` too)
     - signoff-23, signoff-26

The LEF of Release 1.4 is byte for byte that of Release 1.3, and its Liberty views are
committed in ``views/eco1``. ``make handoff-eco1`` collects the views of the ECO level.

Release 1.3
-----------

Release 1.3 is commit 64b1f09, the frozen block whose figures stand in the targets table of
the README. It has the layout of Releases 1.0 to 1.2 (commits a54cae1, df5dbba and
c9db74b), a testbench that also judges the edge at which the readys rise after reset and
the delay of a trip event, the interface that states both, and a sign-off configuration
with every time-out doubled. The RTL, constraints and flow are those of Release 1.1.
``make signoff`` from a clean checkout of it with 8 threads gave SIGNOFF PASS in run
signoff-19 (record "Hold margin, DRC draws and the clean-checkout sign-off"), with 30
checks passed, among them lock, rebuilt and record, and frozen, antenna, levels and faults
not applicable. The project's own checks passed on the routed netlist, and ``signoff run
--release`` gave SIGNOFF PASS on the same build (run signoff-20). Later commits add only
run records and documents. ``make handoff`` collects the GDS, netlist, LEF, Liberty of
three corners, SPEF, constraints and pin order with a manifest, and the LEF and Liberty
views are committed in ``views/``.

What was open at Release 1.3 and still is stands in the list under Release 1.5.
