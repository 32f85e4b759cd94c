Runs
====

Every placement run executed the floorplan, scan swap, power grid and placement scripts
of ``flow/`` in that order, the scripts that ``make place`` runs, on the 16-bank
synthesized netlist with the functional constraints and 6 threads. Each run kept the changes of the run
before it unless the description says otherwise. Slacks are at the slow corner with ideal
clocks and wires estimated from placement. Hold was not repaired at this stage. Overflow
is that of a trial global route of the placed design, and no placement run was routed in
detail.
The record of these runs is "Placement at the slow corner".

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - description
   * - place-0
     - placement
     - -957.6
     - -1,502,167
     - -8.6
     - 0
     - not run
     - 35,894 (55%)
     - As committed: 10 um bank channels, no fences, global placement without timing weights, design repair only.
   * - place-1
     - placement
     - -428.3
     - -566,147
     - -8.5
     - not run
     - not run
     - 35,914 (55%)
     - Each bank slice fenced beside its macro at 50% fill, bank channels 16 um.
   * - place-2
     - placement
     - -166.0
     - -11,648
     - -8.7
     - not run
     - not run
     - 36,278 (55%)
     - Timing-driven global placement (the option that let ports move, and turned the timing aims off, dropped).
   * - place-3
     - placement
     - -197.4
     - -137,675
     - -8.2
     - not run
     - not run
     - 36,243 (55%)
     - Return multiplexer fenced on the hub point, each slice's own bank decode added to its fence.
   * - place-4
     - placement
     - -197.4
     - -137,674
     - -8.2
     - not run
     - not run
     - 36,243 (55%)
     - Only cells created by placement or repair join a fence.
   * - place-5
     - placement
     - -377.2
     - -838,992
     - -8.0
     - not run
     - not run
     - 35,905 (55%)
     - Netlist left unchanged during global placement. Rejected.
   * - place-6
     - placement
     - -383.2
     - -633,750
     - -8.8
     - not run
     - not run
     - 36,321 (55%)
     - Unfenced placement first, fences traced on its netlist, then a fenced placement with the netlist unchanged (from place-4). Rejected.
   * - place-7
     - placement
     - -142.8
     - -46,655
     - -6.7
     - not run
     - not run
     - 36,563 (56%)
     - Gates that take a fence's inputs held unchanged during global placement (from place-4).
   * - place-8
     - placement
     - +20.2
     - 0
     - -9.2
     - 0
     - not run
     - 36,739 (56%)
     - Setup repair after design repair, then legalization.
   * - place-9
     - placement
     - +53.4
     - 0
     - -8.9
     - 0
     - not run
     - 36,707 (56%)
     - Snapshot macros' channel back to 10 um, bank channels 16 um. Current result.
   * - pin access
     - detailed routing of one bank pair
     - not timed
     - not timed
     - not timed
     - not run
     - 0
     - not measured
     - One mirrored bank and its partner routed in their channel on the block's grid, for
       the pin access of a mirrored bank. Its record is "Pin access of a mirrored bank".
   * - cts-0
     - clock tree
     - +43.6
     - 0
     - +6.8
     - not run
     - not run
     - 38,524 (57%)
     - Trial on the 59,308-cell netlist with 8 threads: flop tree with the macros on a tree
       of their own, setup and hold repaired at both corners on estimated wires. Its record
       is "Clock tree and routing".
   * - route-0
     - routed, filled and streamed
     - +17.7
     - 0
     - -1.2
     - 0
     - 3,464
     - 38,924 (57%)
     - ``make gds views`` on the 59,247-cell netlist with 6 threads. Slacks from the
       extracted layout (setup slow, hold fast). Violations on M6 over the bank columns
       beside the hub. The layout of the first full sign-off run.
   * - route-1
     - detailed routing, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 5,182
     - not measured
     - route-0 with a 20-minute limit on detailed routing; the count stayed between 5,200
       and 5,500 for twelve rounds. Rejected.
   * - seam-1
     - routed and filled
     - +17.8
     - 0
     - +1.4
     - 0
     - 5
     - 38,912 (57%)
     - Trial with 2 threads: upper bank row 8.64 um higher, leaving a routing channel between
       the rows in the same outline. The five violations are at the stacked snapshot macros.
   * - seam-2
     - routed and filled
     - +24.0
     - 0
     - -0.4
     - 0
     - 0
     - 38,809 (57%)
     - seam-1 with the stacked snapshot macros 2.16 um apart.
   * - route-2
     - routed, mended, filled and streamed
     - +24.3
     - 0
     - +3.8
     - 0
     - 1,781
     - 38,986 (57%)
     - route-0 with the dead tie buffers removed, every port buffered, leaf clusters held to
       40 um, and slew and hold repaired on the extracted layout before fill. Slacks from the
       extracted layout (setup slow, hold fast). The layout of the second full sign-off run.
   * - signoff-1
     - full sign-off of route-0
     - +5.4
     - 0
     - +4.1
     - 0
     - 3,971
     - 12,400 of cells, 57.2% with macros
     - SIGNOFF FAIL: timing met in both modes; the final netlist broken by the scan outputs'
       tie buffers; routing, LVS and DRC by congestion and the grid's via stacks. Its record
       is "First full sign-off run".
   * - route-3
     - routed, mended, filled and streamed
     - +27.2
     - 0
     - +2.3
     - 0
     - 0
     - 39,000 (57%)
     - route-2 on the floorplan of seam-2, with ``scan_en`` buffered by design repair.
       Slacks from the extracted layout (setup slow, hold fast).
   * - signoff-2
     - full sign-off of route-2
     - +35.6
     - 0
     - +1.6
     - 0
     - 2,113
     - 12,461 of cells, 57.3% with macros
     - SIGNOFF FAIL: final netlist equal to the RTL and the synthesized netlist, power
       188.8 mW, IR drop 3.48%, routing and DRC as before. Its record is "Second sign-off
       run and the routed seam".
   * - signoff-3
     - partial sign-off of route-3
     - passed
     - 0
     - passed
     - 0
     - see record
     - 39,000 (57%)
     - ``--only slack,electrical,clocks,routing,drc,lvs``: slack and LVS pass, 83 scan
       enable pins over their slew limit at SS.
   * - route-4
     - routed, mended, filled and streamed
     - +24.0
     - 0
     - +4.7
     - 0
     - 0
     - 38,973 (57%)
     - route-3 with M7 straps under the M9 straps, M8 and M9 at a pitch of 10.8 um, M5 at
       2.16 um over the register files, and ``scan_en`` freed for design repair. Slacks from
       the extracted layout (setup slow, hold fast).
   * - signoff-4
     - full sign-off of route-4
     - +32.6
     - 0
     - +2.2
     - 0
     - 0
     - 12,446 of cells, 57.3% with macros
     - SIGNOFF FAIL on pending rows alone: IR drop 1.51% and 1.25%, no router violation,
       no judged DRC marker, no LVS short, no slew miss. Its record is "Power grid on M7 and
       the third sign-off run".
   * - signoff-5
     - full sign-off of route-4
     - +32.6
     - 0
     - +2.2
     - 0
     - 0
     - 12,446 of cells, 57.3% with macros
     - The same layout with the open items cleared, ``signoff run --record``, 33 minutes:
       SIGNOFF PASS, 28 checks passed, six not applicable (frozen, antenna, rebuilt,
       levels, faults, record). Figures in ``runs/signoff.csv``.
   * - route-5
     - routed, mended, filled and streamed
     - +24.0
     - 0
     - +6.9
     - 0
     - 0
     - 12,487 of cells (signoff-6)
     - route-4 with a second hold pass in the ECO stage that pads only the paths from
       the input ports, to 12 ps: 508 buffers, 126 resized cells. Slacks from the
       extracted layout (setup slow, hold fast). Its record is "Hold margin, DRC draws
       and the clean-checkout sign-off".
   * - signoff-6
     - full sign-off of route-5
     - +32.6
     - 0
     - +6.9
     - 0
     - 0
     - 12,487 of cells, 57.4% with macros
     - ``signoff run --record`` in a clean clone, 33 minutes: SIGNOFF PASS, 27 checks
       passed. The worst hold path at FF is now a scan hop.
   * - route-6
     - routed, mended, filled and streamed
     - +24.0
     - 0
     - +8.3
     - 0
     - 0
     - 12,531 of cells (signoff-8)
     - route-5 with a general hold margin of 3 ps in the ECO stage: 906 more buffers.
       Slacks from the extracted layout. A trial at 8 ps took 2,967 buffers for 8.4 ps.
   * - signoff-7
     - full sign-off of route-6
     - not reached
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - Stopped by the kernel for lack of memory after coverage, with two DRC draws
       running beside it. Run again alone as signoff-8.
   * - drc-1 to drc-4
     - DRC of route-6
     - not measured
     - not measured
     - not measured
     - not measured
     - 0
     - not measured
     - ``--only drc --seed 1`` to ``4``, 14 to 20 minutes each: no judged marker. With the
       default draw, 334 of the 726 windows judged.
   * - signoff-8
     - full sign-off of route-6
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531 of cells, 57.4% with macros
     - ``signoff run --record`` in a clean clone of commit f09b940,
       31 minutes: SIGNOFF PASS, 28 checks passed with the committed views rebuilt.
       Figures in ``runs/signoff.csv``.
   * - signoff-9
     - ``make signoff`` from a clean checkout
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531 of cells, 57.4% with macros
     - Commit 1808fbd, 8 threads, 37 minutes from synthesis to the own checks: SIGNOFF
       PASS, 30 checks passed with lock, rebuilt and record; every own check passed. Its
       record is "Hold margin, DRC draws and the clean-checkout sign-off".
   * - signoff-10
     - ``signoff run --release`` on the build of signoff-9
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531 of cells, 57.4% with macros
     - 35 minutes: SIGNOFF PASS, 30 checks passed.
   * - signoff-11
     - ``make signoff`` from a clean checkout
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531 of cells, 57.4% with macros
     - Release commit a54cae1, 8 threads, 43 minutes: SIGNOFF PASS, 30 checks passed, the
       same final DEF as signoff-9, every own check passed; 189.0 mW with the new
       workload case.
   * - signoff-12
     - ``signoff run --release`` on the build of signoff-11
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531 of cells, 57.4% with macros
     - 41 minutes: SIGNOFF PASS, 30 checks passed. Commit a54cae1 is Release 1.0.
   * - drc-5 to drc-8
     - DRC of route-6
     - not measured
     - not measured
     - not measured
     - not measured
     - 0
     - not measured
     - ``--only drc --seed 5`` to ``8`` in the clone of signoff-11, 21 to 27 minutes each:
       no judged marker. With the default draw of signoff-12, 342 of the 726 windows
       judged.
   * - signoff-13
     - ``make signoff`` from a clean checkout
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - Commit df5dbba, 8 threads: stopped by the kernel for lack of memory ten minutes in,
       with four mutant runs beside it. Run again alone as signoff-14.
   * - signoff-14
     - ``make signoff`` from a clean checkout
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531 of cells, 57.4% with macros
     - Release commit df5dbba, 8 threads, 38 minutes: SIGNOFF PASS, 30 checks passed,
       the same final DEF as signoff-9 and signoff-11, every own check passed.
   * - signoff-15
     - ``signoff run --release`` on the build of signoff-14
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531 of cells, 57.4% with macros
     - 34 minutes: SIGNOFF PASS, 30 checks passed. Commit df5dbba is Release 1.1.
   * - signoff-16
     - ``make signoff`` from a clean checkout
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531 of cells, 57.4% with macros
     - Release commit c9db74b, 8 threads, 34 minutes: SIGNOFF PASS, 30 checks passed,
       the same final DEF as signoff-9, 11 and 14, every own check passed; gate-level
       runs 1,686 s with the 516-tick window run.
   * - signoff-17
     - ``signoff run --release`` on the build of signoff-16
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531 of cells, 57.4% with macros
     - 29 minutes: SIGNOFF PASS, 30 checks passed. Commit c9db74b is Release 1.2.
   * - signoff-18
     - ``make signoff`` from a clean checkout
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531 of cells, 57.4% with macros
     - Commit f6357c0, 8 threads, 38 minutes beside two mutant runs: SIGNOFF FAIL, 29
       checks passed. The routed netlist's window run gave no verdict in the 20 minutes
       of a gate-level run.
   * - signoff-19
     - ``make signoff`` from a clean checkout
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531 of cells, 57.4% with macros
     - Release commit 64b1f09 (time-outs doubled), 8 threads, 36 minutes: SIGNOFF PASS,
       30 checks passed, the same final DEF as signoff-9, 11, 14 and 16, every own check
       passed; gate-level runs 1,929 s.
   * - signoff-20
     - ``signoff run --release`` on the build of signoff-19
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531 of cells, 57.4% with macros
     - 43 minutes: SIGNOFF PASS, 30 checks passed. Commit 64b1f09 is Release 1.3.
   * - drc-9 to drc-11
     - DRC of route-6
     - not measured
     - not measured
     - not measured
     - not measured
     - 0
     - not measured
     - ``--only drc --seed 9`` to ``11`` in the clone of signoff-16, 15 to 16 minutes each:
       no judged marker. With the default draw of signoff-16, 307 of the 726 windows
       judged.
   * - drc-12 to drc-15
     - DRC of route-6
     - not measured
     - not measured
     - not measured
     - not measured
     - 0
     - not measured
     - ``--only drc --seed 12`` to ``15`` in the clone of signoff-19, 11 to 17 minutes each:
       no judged marker. With the default draw of signoff-20, 347 of the 726 windows
       judged.
   * - eco1-1
     - ECO 1 stage on the routed database of signoff-19
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - Stopped before any edit: no run of fill cells found, since the fill cells were
       sorted by row last (record "ECO 1 and Release 1.4").
   * - eco1-2
     - ECO 1 stage
     - +23.95 (stage timer)
     - 0
     - +8.29 (stage timer)
     - 0
     - 0
     - one AO21x1 added on three fill cells
     - 13 seconds: four nets routed again with no violation, no antenna violation; the
       grant-status path +157.3 ps at SS and +89.1 ps at FF.
   * - signoff-21
     - ``--only frozen,goals`` of the ECO level
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - SIGNOFF FAIL: the frozen exception named three fill cells, which the check does not
       count; cells added 1, removed 0, moved 0, nets rerouted 4.
   * - signoff-22
     - ECO level without the function group
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531.5 of cells
     - 32 minutes: 24 checks passed; goals failed on the bench figures that the run did not
       measure, record on the missing row.
   * - signoff-23
     - whole ECO level with ``--record``
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531.5 of cells
     - 60 minutes: SIGNOFF PASS, 30 checks passed; mutants 28 of 30 and 15 of 20; the row
       of the level written to ``runs/signoff.csv``.
   * - drc-eco1-12
     - DRC of the ECO level
     - not measured
     - not measured
     - not measured
     - not measured
     - 0
     - not measured
     - ``--only drc --seed 12``, 15 minutes: no judged marker.
   * - signoff-24
     - ``make signoff`` from a clean checkout, Release 1.3 level
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531 of cells, 57.4% with macros
     - Release commit 073ec23, 8 threads, beside the ECO level and CI: SIGNOFF PASS, 30
       checks passed, the final DEF of signoff-19; own checks and the equivalence proof of
       the final netlist passed.
   * - signoff-25
     - the same ``make signoff``, ECO level
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - Killed by the out-of-memory killer after 26 minutes, with 8 checks passed; own checks
       and the equivalence proof of the final netlist passed.
   * - signoff-26
     - ``signoff run --release`` of the ECO level on the build of signoff-24
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531.5 of cells
     - 66 minutes: SIGNOFF PASS, 31 checks passed, record among them; mutants 28 of 30
       and 15 of 20. Commit 073ec23 is Release 1.4.
   * - signoff-27
     - ``signoff run --release`` of Release 1.3 on the build of signoff-24
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531 of cells, 57.4% with macros
     - 78 minutes: SIGNOFF PASS, 30 checks passed; mutants 27 of 30 and 15 of 20.
   * - signoff-28
     - ``make signoff`` from a clean checkout, Release 1.3 level
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531 of cells, 57.4% with macros
     - Release commit 073ec23, 8 threads, alone on the machine: SIGNOFF PASS, 30 checks
       passed; mutants 27 of 30 and 15 of 20. The machine stopped while ``make signoff``
       ran the proof of the mismatched pair, and its build folder was lost with it.
   * - signoff-29
     - the same ``make signoff``, ECO level
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531.5 of cells
     - SIGNOFF PASS, 31 checks passed, frozen among them; mutants 28 of 30 and 15 of 20.
       ``make signoff`` did not end (see signoff-28).
   * - signoff-30
     - ``make signoff`` from a clean checkout, Release 1.3 level
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531 of cells, 57.4% with macros
     - Release commit 073ec23, 8 threads, alone on the machine, the flow rebuilt from
       synthesis: SIGNOFF PASS, 30 checks passed, the final DEF of signoff-19; mutants 27
       of 30 and 15 of 20. ``make signoff`` passed as a whole in 80 minutes.
   * - signoff-31
     - the same ``make signoff``, ECO level
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531.5 of cells
     - SIGNOFF PASS, 31 checks passed, frozen among them (1 cell added, none removed or
       moved, 4 nets routed again); mutants 28 of 30 and 15 of 20. Own checks and the
       equivalence proofs of both final netlists passed in the same run.
   * - meas-1
     - sign-off of the ECO level of Release 1.4, alone, 7 jobs
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531.5 of cells
     - Memory measurement on the build of commit 073ec23, with other runs on the machine:
       SIGNOFF PASS in 4,282 s, 25.6 GB over the process tree, 15.9 GB in the largest
       process (record "Release 1.5").
   * - signoff-32
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, Release 1.3 level
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531 of cells, 57.4% with macros
     - Release commit c246ba5, 8 threads, the flow rebuilt from synthesis, levels one
       after the other: SIGNOFF PASS at the release bars, 30 checks passed, the final DEF
       of Release 1.4; mutants 29 of 30 and 16 of 20; 3,525 s and 20.6 GB.
   * - signoff-33
     - the same ``make signoff``, ECO level
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531.5 of cells
     - SIGNOFF PASS at the release bars, 31 checks passed, frozen among them (1 cell added,
       none removed or moved, 4 nets routed again), the final DEF of Release 1.4; mutants
       29 of 30 and 16 of 20; 3,192 s and 25.5 GB. Own checks, the four proofs and the
       bench of both levels in the project's simulator passed; ``make signoff`` passed as
       a whole in 8,624 s.
   * - grade-1
     - routed and streamed to GDS
     - -31.4
     - not read
     - +7.7
     - 0
     - 0
     - not read
     - The speed grade ``pelmo_mmp_1150`` at 870 ps, ``make gds-1150`` with 8 threads from
       synthesis into ``build/1150``: the ECO level's patched RTL in the outline of Release
       1.3, taken as given, and nothing else changed. Two paths of the return multiplexer
       missed, their select slowed by two small buffers in series from the slew repair on
       extracted wires. Slacks from the flow's extraction (setup slow, hold fast). Its record
       is "The 1.15 GHz speed grade: placement, repair and closure".
   * - grade-2
     - routed and streamed to GDS
     - +26.4
     - 0
     - +7.5
     - 0
     - 0
     - not read
     - grade-1 with setup repaired on extracted wires before the last hold repair, and hold
       repair held off the ``quote_tvalid`` fan-out and the beat registers' D nets. 16 of
       512 beat D pins still behind a hold buffer from the setup repair on global routes.
   * - grade-3
     - routed and streamed to GDS
     - +34.7
     - 0
     - +7.7
     - 0
     - 0
     - not read
     - grade-2 with setup repair held off the same nets: no beat D pin behind a hold buffer,
       ``quote_tvalid``'s worst path +78.9 ps, 79,726 cells, SLVT 14.1%. The speed grade's
       layout, on which its bank table and own checks were run.
   * - signoff-34
     - full sign-off of the speed grade
     - +28.4
     - 0
     - +6.5
     - 0
     - 0
     - 12,432.6 of cells, 57.3% with macros
     - ``signoff run signoff/pelmo_mmp_1150.toml -j 7 --record`` on the layout of grade-3:
       SIGNOFF PASS, 29 checks passed; setup +28.4 ps at SS, hold +6.5 ps at FF; mutants
       29 of 30 and 16 of 20; 204.6 mW on the workload, IR drop 1.63%; 2,872 s and 21.4 GB
       over its process tree. Its figures are the speed grade's rows of ``runs/signoff.csv``.
   * - signoff-35
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, Release 1.3 level
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531.4 of cells, 57.4% with macros
     - Commit ba4d542, 8 threads, every level rebuilt from synthesis and judged one after
       the other: SIGNOFF PASS at the release bars, 30 checks passed, final DEF MD5
       aac39328 as in Release 1.4; 3,075 s and 21.0 GB over its process tree.
   * - signoff-36
     - the same ``make signoff``, ECO level
     - +32.6
     - 0
     - +7.7
     - 0
     - 0
     - 12,531.5 of cells
     - SIGNOFF PASS at the release bars, 31 checks passed, frozen among them, final DEF
       MD5 395f7197 as in Release 1.4; 3,131 s and 26.9 GB.
   * - signoff-37
     - the same ``make signoff``, speed grade
     - +28.4
     - 0
     - +6.5
     - 0
     - 0
     - 12,432.6 of cells, 57.3% with macros
     - SIGNOFF PASS at the release bars, 30 checks passed, record among them; the final
       DEF of signoff-34 and grade-3, byte for byte, and its figures; 3,276 s and 22.5 GB.
   * - repair-1
     - routed and streamed to GDS
     - +43.3
     - 0
     - +7.2
     - 0
     - 0
     - not read
     - The repair ``pelmo_mmp_eco2`` at 941 ps, ``make gds-eco2`` with 8 threads from synthesis
       into ``build/eco2``: the repaired copy of the RTL (60,080 cells) with the settings of
       Release 1.3 and the outline as given, 52.61% at the floorplan, SLVT 13.6% of 81,655
       cells. Built three times with the same final DEF. Its record is "The repair of
       Release 1.7: cases, layouts and sign-off".
   * - grade-4
     - routed and streamed to GDS
     - -44.9
     - not read
     - -15.4
     - 0
     - 0
     - not read
     - The speed grade on the repaired RTL with the settings of Release 1.6 (60,963 cells).
       The flow's figures rest on a reference register chosen before extraction.
   * - grade-5
     - routed and streamed to GDS
     - +16.2
     - 0
     - +8.6
     - 0
     - 0
     - not read
     - grade-4 with the scan chains' ends on ungated flops (``scan_ends_ungated``), 52.73% at
       the floorplan, SLVT 16.5% of 84,165 cells. The speed grade's layout of Release 1.7.
   * - signoff-38
     - ``slack,electrical,clocks`` on repair-1
     - +50.0
     - 0
     - +5.6
     - 0
     - not run
     - not read
     - PASS: port registers within 22.2 ps of the mean arrival (320.6 ps at SS).
   * - signoff-39
     - ``slack,electrical,clocks`` on grade-4
     - +5.7
     - 0
     - +7.8
     - 0
     - not run
     - not read
     - FAIL in clocks: four write-image flops at chain ends 46.4 ps after the mean at SS,
       over 43.5 ps.
   * - signoff-40
     - ``slack,clocks`` on grade-5
     - +26.8
     - 0
     - +7.0
     - 0
     - not run
     - not read
     - PASS: port registers within 16.1 ps of the mean arrival (304.3 ps at SS).
   * - signoff-41
     - ``lock,design,bench,coverage`` of the repair
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - PASS: 12 runs, 1.242 entries a cycle, 6-cycle grant, 1,216 of 1,218 lines and 479 of
       480 branches covered. A first try with the ten repair runs beside the twelve failed
       the design check (22 runs, at most 12).
   * - signoff-42
     - ``--record`` with bench, size, placement, routing, power, slack, exceptions and
       constrained on repair-1
     - +50.0
     - 0
     - +5.6
     - 0
     - not run
     - 12,573.6 of cells
     - PASS, 8 checks, 15 figures written to ``runs/signoff.csv``: 60,056 cells synthesized,
       189.0 mW.
   * - signoff-43
     - the same on grade-5
     - +26.8
     - 0
     - +7.0
     - 0
     - not run
     - 12,785.6 of cells
     - PASS, 8 checks, 15 figures written: 60,939 cells synthesized, 205.0 mW.
   * - signoff-44
     - ``make signoff`` from a clean checkout of cf9c582 at the release bars, repair
     - +50.0
     - 0
     - +5.6
     - 0
     - 0
     - 12,573.6 of cells
     - SIGNOFF PASS, 30 checks passed, record 17 of 17; the final DEF of repair-1; mutants
       29 of 30 and 16 of 20; 4,306 s and 21.2 GB.
   * - signoff-45
     - the same ``make signoff``, speed grade
     - +26.8
     - 0
     - +7.0
     - 0
     - 0
     - 12,785.6 of cells
     - SIGNOFF PASS, 30 checks passed, record 17 of 17; the final DEF of grade-5; mutants
       29 of 30 and 16 of 20; 4,068 s and 21.7 GB. Own checks, both proofs, the planted
       difference, the repair's cases on ECO 1 and both benches passed; ``make signoff``
       passed as a whole in 9,589 s.
   * - scrub-1
     - routed and streamed to GDS
     - +27.0
     - 0
     - +5.9
     - 0
     - 0
     - not read
     - The scrub mend at 941 ps, ``make gds-eco2`` with 8 threads from synthesis into
       ``build/eco2``: the mended copy of the RTL (60,185 cells, 16,076 registers) with the
       settings of Release 1.7, 52.60% at the floorplan. The same final DEF came out at 4
       threads. Its record is "The scrub mend of Release 1.8: case, layouts and sign-off".
   * - grade-6
     - routed and streamed to GDS
     - +26.7
     - 0
     - +7.0
     - 0
     - 0
     - not read
     - The speed grade on the mended RTL (60,063 cells) with the settings of Release 1.7,
       52.75% at the floorplan; placement ended at -50.5 ps on ideal clocks.
   * - signoff-46
     - ``slack,electrical,clocks`` on scrub-1
     - +35.7
     - 0
     - +4.8
     - 0
     - not run
     - not read
     - PASS: setup +35.7 / +167.6 / +223.6 ps at SS / TT / FF, hold +16.9 / +10.5 / +4.8 ps,
       port registers within 14.9 ps of the mean arrival (293.3 ps at SS).
   * - signoff-47
     - ``slack,electrical,clocks`` on grade-6
     - +28.6
     - 0
     - +6.9
     - 0
     - not run
     - not read
     - PASS: setup +28.6 / +154.6 / +207.3 ps, hold +19.8 / +12.7 / +6.9 ps, port registers
       within 23.0 ps of the mean arrival (311.1 ps at SS).
   * - signoff-48
     - ``--record`` with bench, size, placement, routing, power, slack, exceptions and
       constrained on scrub-1
     - +35.7
     - 0
     - +4.8
     - 0
     - not run
     - 12,512 of cells
     - PASS, 8 checks, figures written to ``runs/signoff.csv``: 1.242 entries a cycle,
       6-cycle grant, 60,161 cells synthesized, 189.4 mW.
   * - signoff-49
     - the same on grade-6
     - +28.6
     - 0
     - +6.9
     - 0
     - not run
     - 12,571 of cells
     - PASS, 8 checks, figures written: 1.242 entries a cycle, 6-cycle grant, 60,039 cells
       synthesized, 205.3 mW.
   * - signoff-50
     - sign-off at the release bars in a clean checkout of 1ba4ac9 (``make signoff``),
       scrub mend
     - +35.7
     - 0
     - +4.8
     - 0
     - 0
     - 12,512 of cells
     - SIGNOFF PASS, 30 checks passed, record 17 of 17; the final DEF of scrub-1 byte for
       byte; mutants 29 of 30 and 16 of 20; 1,222 of 1,224 lines; 5,376 s and 22.2 GB.
   * - signoff-51
     - the speed grade's sign-off at the release bars in the same checkout, started by hand
       after ``make signoff`` was stopped
     - +28.6
     - 0
     - +6.9
     - 0
     - 0
     - 12,571 of cells
     - SIGNOFF PASS, 30 checks passed, record 17 of 17; the final DEF of grade-6 byte for
       byte; mutants 29 of 30 and 16 of 20; 4,415 s and 23.6 GB. The own checks, proofs and
       simulator runs of ``make signoff`` then passed in the same checkout.
