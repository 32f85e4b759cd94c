The 1.15 GHz speed grade: placement, repair and closure
=======================================================

The speed grade ``pelmo_mmp_1150`` is the ECO level's patched copy of the RTL synthesized and
laid out again at 870 ps, in the outline and pin field of Release 1.3, with the stages of
``flow/`` and the settings of ``flow/pelmo_mmp_1150.tcl``. Every run below is ``make
gds-1150`` with 8 threads, from synthesis on, into ``build/1150``. The figures of the layout
come from the flow's own extraction (``final_slack.txt``), at the slow corner (SS) for setup
and the fast corner (FF) for hold, unless a sign-off run is named.

Synthesis and placement by class
--------------------------------

Synthesis at 870 ps gave 60,030 cells (59,247 at 941 ps), 15,937 registers and 35,011.9 um2
with the macros, and estimated the clock as missed by 68 ps before layout. The estimate's
worst path ran from the egress stage to ``book_tdata``, which placement then met with 77.6
ps. In the outline of Release 1.3 the netlist gives a starting utilization of 52.72% (taps
included), against 52.53% for Release 1.3, under the speed grade's bound of 53.0%.

``make class-report-1150`` gives the worst setup slack of each class at the slow corner in
functional mode, and the place stage gives the bank paths. On the placed database (ideal
clocks, wires estimated from placement):

.. list-table::
   :header-rows: 1

   * - class
     - worst path
     - slack (ps)
     - fix planned
   * - commit scheduler
     - ``place_entry[3]`` of slot 8 to ``pick_second[14]``
     - +17.6
     - none beyond synthesis at the period; SLVT along its cone if the tree takes the slack
   * - bank request
     - hub to bank 0's slice
     - +74.9
     - none; sizing and Vt in the slice if the tree takes the slack
   * - bank merge
     - bank 10's read data into its slice
     - +33.3
     - none; sizing and Vt in the slice logic, the macros' 60 ps early clock kept
   * - bank return
     - bank 0's read data to the hub
     - +94.9
     - none
   * - ports
     - ``tick`` in, ``book_tdata[220]`` out
     - +119.9 in, +77.6 out
     - hold repair on the data branch only at the quote beat registers
   * - protection forwarding
     - ``check_request_maker[1]`` to ``tripped[1]``
     - +19.5
     - none
   * - scan
     - ``scan_in[10]`` into its first flop
     - +291.2
     - none
   * - block
     - ``return_request[54]`` to ``check_percentage[21]``
     - +13.2
     - none

Placement met 870 ps in every class. The plan's scheduler figure (about -38 ps, the routed
Release 1.3 block less 71 ps) does not appear, since synthesis at the period builds the
second-message choice anew. Global routing ended without overflow, so the clock tree and
routing followed at once.

Runs to the routed layout
-------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - beat D pins behind a hold buffer
   * - grade-1
     - outline as given, nothing else
     - -31.4
     - +19.5
     - +7.7
     - not counted
   * - grade-2
     - setup repaired on extracted wires before the last hold repair, hold repair held off
       the ``quote_tvalid`` fan-out and the beat registers' D nets
     - +26.4
     - +22.6
     - +7.5
     - 16 of 512
   * - grade-3
     - setup repair held off the same nets
     - +34.7
     - +20.4
     - +7.7
     - 0 of 512

Grade-1 missed by 31.4 ps on two paths of the return multiplexer::

   u_bank_crossbar.read_bank[0]$_DFFE_PP_/QN  ->  u_exec_pipeline.return_slot[111]$_DFF_P_/D
     139.19  758.07 ^ load_slew30386/Y (BUFx3_ASAP7_75t_R)
     123.39  881.45 ^ load_slew30387/Y (BUFx3_ASAP7_75t_R)
     -31.35   slack (VIOLATED)

The select's fan-out met setup on the global routes (+21.1 ps) and on the first extraction
(+7.2 ps). The slew repair on extracted wires then put two small buffers in series on it,
and no setup repair followed. The speed grade repairs setup on the extracted wires, with a
5 ps margin, before its last hold repair (``extracted_setup_margin``). The same repair
lifted ``scan_in[15]``, which missed its 435 ps budget by 3.4 ps.

In grade-1 the setup path from ``quote_tvalid`` ran through two hold buffers at the D pin of
a beat register, inserted for the hold of its data bit, and through a third on the enable's
own fan-out (+14.7 ps). Grade-2 held that fan-out and the 512 beat registers' D nets out of
hold repair (``hold_held_enables``, ``hold_held_registers``), yet 16 D pins still had a hold
buffer, because the setup repair on global routes also inserts hold buffers where it slows a
path. Grade-3 holds the same nets out of setup repair. Its hold buffers for the quote data
stand ahead of the port buffers, and the enable's worst path has no hold buffer (+78.9 ps)::

   435.00  750.65 v input external delay
    41.73  793.75 v input17730/Y (BUFx4_ASAP7_75t_R)
    46.31  994.33 ^ _080640_/Y (AO32x1_ASAP7_75t_R)
     0.04  994.36 ^ u_quote_ingress.beat_data[0][113]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
    78.87   slack (MET)

The released levels run the same scripts with empty settings. After these changes both were
rebuilt from their synthesized netlists, and ``make released-defs`` found their final DEFs
equal to those of Release 1.4 (MD5 aac39328 and 395f7197).

Grade-3 by class
----------------

On the routed database of grade-3, with its extracted wires:

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
   * - commit scheduler
     - +44.6
   * - bank request, merge, return
     - in the bank table of the floorplan document
   * - ports
     - +70.2 in (``trip_ready``), +84.4 out (``book_tdata``)
   * - protection forwarding
     - +44.3
   * - scan
     - +29.8 (``scan_in[15]``), +141.9 out
   * - grant status of ECO 1 (``exec_grant_data[18]``)
     - +223.3
   * - block
     - +29.8

The tree's mean insertion delay at the slow corner is 292.7 ps (323.2 ps in Release 1.3),
its skew 20.9 ps, the 1,302 port registers lie within 11.0 ps of the mean, and the macros'
clock pins 59 to 67 ps ahead of it.

Threshold mix
-------------

``scripts/vt_share.py`` on each netlist that the flow writes:

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - SLVT
   * - synthesis
     - 60,030
     - 8.5%
   * - placement
     - 69,992
     - 9.8%
   * - routed (grade-3)
     - 79,726
     - 14.1%
   * - routed, Release 1.3
     - 80,773
     - 8.0%

The share stays far under 35%. The repair after the tree and routing takes SLVT where a path
needs it, and hold at FF stays at +7.7 ps, as in Release 1.3.

Sign-off of grade-3
-------------------

Run signoff-34 judged the layout of grade-3 with every check (``signoff run
signoff/pelmo_mmp_1150.toml -j 7 --record``, under ``scripts/mem_peak.py``)::

   PASS  slack        36 of 36 items passed, 1246 s
   PASS  clocks       10 of 10 items passed, 2393 s
   PASS  ir           2 of 2 items passed, 2161 s
   PASS  drc          ... the deck ran on 146 of the die's 726 windows
   PASS  mutants      29 of 30 caught; 16 of 20 caught
   SIGNOFF PASS pelmo_mmp_1150: 29 passed; not applicable: frozen, antenna, levels, faults, record
   mem_peak: ... peak_tree_gb 21.4 peak_process_gb 12.1 ... elapsed_s 2872 exit 0

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, functional mode
     - +28.4 ps
     - +162.0 ps
     - +225.1 ps
   * - hold slack, both modes
     - +20.7 ps
     - +14.2 ps
     - +6.5 ps
   * - setup slack, shift mode
     - +680.8 ps
     - +745.4 ps
     - +781.5 ps
   * - mean clock arrival at the registers
     - 293.6 ps
     - 217.0 ps
     - 174.6 ps
   * - port registers from the mean (limit 43.5 ps)
     - 18.8 ps
     - 13.3 ps
     - 13.8 ps

The clock skew is 41.1 ps and the worst clock-pin slew 27.7 ps at TT (limit 60 ps). On the
workload at 870 ps the block draws 204.6 mW (Release 1.3: 189.0 mW at 941 ps), with 3.27 mW
of leakage at TT (3.22 mW), and the static drop is 1.63% on VDD (11.4 mV) and 1.35% on VSS
against 3%, both at the staging macros. The DRC deck found no judged marker on the default
draw, which covers 146 of the die's 726 windows. The router left no violation. Synthesis in
the sign-off run counted 60,006 cells. Timing through the macros, power and IR drop rest on
the macros' typical-only views and are estimates.

About twelve minutes into signoff-34, ``make small-picture-1150 THREADS=4`` rebuilt the
speed grade's stages in the same folder, because every stage key holds the thread count, so
the checks that started after it read the final DEF, netlist and parasitics of a 4-thread
run. The GDS was not rebuilt. The DEF that signoff-34 hashed among its inputs equals the one
that the 8-thread stages wrote again afterwards, and the pictures drawn from the 4-thread
and the 8-thread layouts are byte for byte equal, but the two layouts were not compared in
full. The clean-checkout ``make signoff`` of this release judges the speed grade again in a
build of its own.

Separately, on the same layout, ``make own-checks-1150`` passed (utilization 52.72% under
53.0%, the planted growth failing at 53.16%, 16 chains shifting through, the reset run on RTL
and netlist, SLVT 14.07%), and ``make equivalence-final-1150`` proved the final netlist
equal to the patched RTL with ``scan_en`` at 0.

Clean-checkout sign-off
-----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran from a clean checkout of commit
ba4d542 with the lock beside it and an empty build folder, and passed as a whole in 11,545 s.
The three levels were judged one after the other (signoff-35, 36 and 37)::

   SIGNOFF PASS pelmo_mmp: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS pelmo_mmp_eco1: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS pelmo_mmp_1150: 30 passed; not applicable: frozen, antenna, levels, faults
   pelmo_mmp peak_tree_gb 21.0 peak_process_gb 16.0 ... elapsed_s 3075 exit 0
   pelmo_mmp_eco1 peak_tree_gb 26.9 peak_process_gb 16.2 ... elapsed_s 3131 exit 0
   pelmo_mmp_1150 peak_tree_gb 22.5 peak_process_gb 13.0 ... elapsed_s 3276 exit 0
   build/flow/final.def: OK
   build/eco1/flow/final.def: OK
   make signoff: every level and every own check passed

The speed grade's final DEF is byte for byte that of grade-3 and signoff-34, and every
recorded figure came out equal (record 17 of 17). The own checks of every level, the three
final-netlist proofs (EQUIVALENT), the mismatched pair (INCONCLUSIVE at its budget, as
expected), the planted difference (``exec_req_ready`` differs in frame 17) and the testbench
of every level in the project's simulator passed. ``make handoff-1150`` then collected the
speed grade's views with a manifest that names commit ba4d542, a clean work tree, SIGNOFF
PASS and the LEF of Release 1.3.

