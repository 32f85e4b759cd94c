The scrub mend of Release 1.8: case, layouts and sign-off
=========================================================

Release 1.8 mends a fault of the RTL of Release 1.7 (Pelmo-MMP design review, row Q1). With
``book_tready`` held low, a sweep row stayed in progress until egress had taken its deletes,
and a scrub row could start only after it. The trip sequencer's scrub count saturated at 15,
later requests were dropped, and no row was scrubbed while the stream was stalled. The
change is ``eco/scrub.patch``, applied after ``eco/eco2.patch`` to the copy of ECO 1. It adds
registers, so both levels in use were laid out again from synthesis with 8 threads:
``pelmo_mmp_eco2`` at 941 ps in ``build/eco2`` (run scrub-1) and the speed grade
``pelmo_mmp_1150`` at 870 ps in ``build/1150`` (run grade-6), with the settings of Release
1.7. Flow figures come from the flow's own extraction (``final_slack.txt``), sign-off figures
from the runs named.

Cause and mend
--------------

A bank acknowledged a walk row only once egress had taken its delete, and the trip
sequencer started a scrub row only when no row was in progress. Egress holds one delete per
bank, so a bank whose second delete waited for a stalled stream held the whole row. Tick
walks still ran and each raised ``scrub_request``, so the count reached 15 at the 16th tick
of the stall. The argument in Pelmo-MMP units, that a row starts within a walk's time of its
request, had left out a row held by egress.

The mend:

- A bank acknowledges a row once it has written it, and keeps the delete's row with the
  delete (``delete_row``), since the next row may now start before egress takes it.
- The hub registers ``delete_held`` (a bank holds a delete) beside the acknowledges, and the
  sequencer registers it once more. A sweep row starts only when no delete is held, so a
  bank never holds two. ``sweep_quiet`` and the end of the sweep wait for every delete. The
  two registers keep the cycles of sweep rows, ``sweep_quiet`` and the sweep's end as they
  were.
- A scrub row starts whenever no row is in progress, and while a delete is held it carries
  an empty mask, so it clears old records and deletes nothing.
- A new assertion in the slot bank checks that a bank never offers a delete while one waits.

The other requests that recur were read for the same hazard. The tick walk waits only for
protection's queue and decrement machine, which do not depend on the book stream. A mass
quote waits for ``sweep_quiet`` behind a held delete, but a tick that arrives meanwhile
clears the pause and runs first. While a commit or a configuration record waits for the
stream, ticks wait as well and the tick number stands still, so no record ages. No other
periodic request waits behind a row.

The mend adds 130 registers: 8 of delete row in each of the 16 banks and the two of
``delete_held``. Synthesis gave 60,185 cells (16,076 registers) at 941 ps and 60,063 cells
at 870 ps, against 60,080 and 60,963 for Release 1.7.

Case
----

``tests/cases/scrub_stall.svh`` (``+test=scrub_stall``) follows the failing input. Maker 5,
with a contracts limit of 0, quotes rows 0 to 3 of every bank, and maker 6 one slot. After a
tick ``book_tready`` goes low. Maker 5 trips, and its sweep stops on row 0 with deletes that
egress cannot send. Maker 7, with a series limit of 1, trades slot A at the first tick of
the stall. Over 512 further ticks, 2,052 cycles apart, maker 6 executes after every tick. At
the tick whose number equals A's record modulo 512, maker 7 trades A and then slot B, and B
must carry the trip bit. After the stall the bench checks every delete of both sweeps. Part
``free`` runs the same stall with no sweep row waiting, and passes on both RTLs. Each part
takes about 1,051,200 cycles.

``make scrub-bench-before`` runs the held part on the RTL of the repair before the mend. With
the RTL's assertions the simulator reports the scrub count's assertion at
``trip_sequencer.sv:265`` from about cycle 33,455, the end of the 16th stall tick's walk. With
that assertion taken out the run ends::

   BENCH FAIL cycle 1051723: sweep row held by the book: slot B after 512 ticks, a second
     series against a series limit of 1: tag 515 status 0 trip 0 quantity 1 top 0, expected
     status 0 trip 1

At 12 banks the same line comes at cycle 1051707. Pointed at the mended RTL the target fails
at its first run, as it must. On the mended RTL both parts pass in the project's simulator
(18 s for 2,105,699 cycles) and in Verilator (150 s), at 16 and at 12 banks. The design
description allows twelve bench runs, so the held part runs at the start of the sweep run
(``+test=sweep +part=held +cycles=1300000``), and ``make scrub-bench`` runs both parts
alone. The twelve runs of both levels pass in the simulator with the RTL's assertions.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup SS (ps)
     - flow hold FF (ps)
     - sign-off
   * - scrub-1
     - the mend at 941 ps, the settings of Release 1.7
     - +27.0
     - +5.9
     - signoff-46: setup +35.7 ps SS, hold +4.8 ps FF, port registers within 14.9 ps
   * - grade-6
     - the mend at 870 ps, the settings of Release 1.7
     - +26.7
     - +7.0
     - signoff-47: setup +28.6 ps SS, hold +6.9 ps FF, port registers within 23.0 ps

Placement of grade-6 ended at -50.5 ps on ideal clocks, on the execution pipeline's return
path to ``check_percentage``, which the tree and the repairs closed as in Release 1.7. At
sign-off the worst setup path of scrub-1 is the return path (``return_request[34]`` to
``check_image[103]``, +35.7 ps), with no path of the mended logic among the five worst. The
four worst of grade-6 run from bank 7's macro to its ``delete_maker`` register (+28.6 ps),
whose load enable now loads ``delete_row`` as well.
The floorplan check gave 52.60% at 941 ps and 52.75% at 870 ps under the bound of 53.0%,
and the grown floorplan failed at 53.04%. The LEF of both layouts equals that of Release
1.3 byte for byte.

A picture target given ``THREADS=4`` rebuilt both levels' stages at 4 threads, since the
stage keys hold the thread count. The layouts were built again at 8 threads before any
sign-off run that is recorded here; the final DEF of scrub-1 came out byte for byte the same
at both counts.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - level, checks
     - result
   * - signoff-46
     - scrub-1, ``slack,electrical,clocks``
     - PASS: setup +35.7 / +167.6 / +223.6 ps at SS / TT / FF, hold +16.9 / +10.5 / +4.8 ps,
       mean arrival 293.3 / 216.6 / 174.3 ps, port registers within 14.9 ps
   * - signoff-47
     - grade-6, ``slack,electrical,clocks``
     - PASS: setup +28.6 / +154.6 / +207.3 ps, hold +19.8 / +12.7 / +6.9 ps, mean arrival
       311.1 / 232.8 / 189.4 ps, port registers within 23.0 ps
   * - signoff-48, 49
     - both, ``--record`` with bench, size, placement, routing, power, slack, exceptions
       and constrained
     - PASS, figures written to ``runs/signoff.csv``: 1.242 entries a cycle and a 6-cycle
       grant at both, 189.4 mW and 205.3 mW

The recorded slacks moved by more than the record check's 2% from those of Release 1.7
(setup at 941 ps from +50.0 to +35.7 ps), so the figures were written again before the
release run.

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit 1ba4ac9
with the lock beside it and an empty build folder. Its flows rebuilt scrub-1 and grade-6, and
both final DEFs equal those of the working builds byte for byte (MD5 ff123701 and 3285adda).
It judged ``pelmo_mmp_eco2``::

   SIGNOFF PASS pelmo_mmp_eco2: 30 passed; not applicable: frozen, antenna, levels, faults
   peak_tree_gb 22.2 peak_process_gb 11.9 peak_process python3 peak_machine_gb 22.8 elapsed_s 5376 exit 0

Its gate-level runs took longer than in Release 1.7 (5,376 s against 4,306 s), since the
sweep run now holds about a million more cycles. To end sooner, the target was stopped once
``pelmo_mmp_eco2`` was in its last gate-level run, and the speed grade's sign-off was started
beside it in the same checkout with the target's command (``scripts/mem_peak.py`` around ``signoff run`` with
``-j 7 --release``). The target's remaining steps ran there too, one after the other, each
with its own make target, and all passed:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``own-checks-eco2``, ``own-checks-1150``
     - floorplan 52.60% and 52.75% (grown 53.04% and 53.19% fail, five planted faults fail),
       pin order, 16 chains of 1,004 or 1,005 flops shift, reset on RTL and netlist with
       readys up 265 cycles after ``rst_n``, SLVT 10.25% of 81,129 and 12.31% of 80,535 cells
   * - ``equivalence-final-eco2``, ``-1150``
     - EQUIVALENT, with ``scan_en`` at 0
   * - ``equivalence-planted-eco2``
     - NOT-EQUIVALENT, ``exec_req_ready`` differs in frame 17
   * - ``eco2-bench-before``, ``scrub-bench-before``
     - the four repair cases fail on ECO 1, the scrub case on Release 1.7, each with its
       message
   * - ``scrub-bench``
     - both parts pass, 2,105,699 cycles
   * - ``bench-eco2``, ``bench-1150``
     - 12 of 12 runs pass at each level with the RTL's assertions

The speed grade's run, signoff-51::

   SIGNOFF PASS pelmo_mmp_1150: 30 passed; not applicable: frozen, antenna, levels, faults
   peak_tree_gb 23.6 peak_process_gb 12.5 peak_process python3 peak_machine_gb 24.1 elapsed_s 4415 exit 0

.. list-table::
   :header-rows: 1

   * - figure
     - Release 1.7, 941 ps
     - Release 1.8, 941 ps
     - Release 1.7, 870 ps
     - Release 1.8, 870 ps
   * - setup SS (ps)
     - +50.0
     - +35.7
     - +26.8
     - +28.6
   * - hold FF (ps)
     - +5.6
     - +4.8
     - +7.0
     - +6.9
   * - port registers from the mean at SS (ps)
     - 22.2
     - 14.9
     - 16.1
     - 23.0
   * - power (mW), IR VDD
     - 189.0, 1.51%
     - 189.4, 1.51%
     - 205.0, 1.64%
     - 205.3, 1.64%
   * - cells synthesized, routed
     - 60,056, 81,655
     - 60,161, 81,129
     - 60,939, 84,165
     - 60,039, 80,535
   * - rate, grant
     - 1.242, 6 cycles
     - 1.242, 6 cycles
     - 1.242, 6 cycles
     - 1.242, 6 cycles

DRC was judged on the default draw alone (146 of 726 windows) at both levels, as before.
