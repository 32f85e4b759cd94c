Clock tree and routing
======================

The placed design of ``make place`` was taken through ``flow/cts.tcl``, ``flow/route.tcl``
and ``flow/finish.tcl`` with 6 threads (trials with 8 and 2). Timing was repaired at the
slow corner (SS cells) and the fast corner (FF cells), which share the kit's one set of wire
rules. Final slacks come from the router's own extraction of the routed layout. Every
figure rests on the macros' typical-only views and is an estimate. The runs table lists the
runs under ``cts-0`` to ``route-3``.

Macro clock branch
------------------

In the first tree the 24 macros (28 clock pins) were taken off the flop tree and each got a
buffer fed from the free branch whose arrival seemed closest to the planned offset. The
taps within reach all lay low in the tree, and the pins came only 10 to 33 ps ahead of the
flop mean at the slow corner, against the planned 60 ps. The macros now hang on a tree of
their own (``macro_clock``), fed from the clock port beside the flop tree's root. Alone it
put them 89 to 103 ps ahead, and two delay cells ahead of its root bring them to the plan.

.. list-table:: Clock tree of route-0, slow corner, estimated wires
   :header-rows: 1

   * - figure
     - value
   * - flop insertion, mean
     - 315.2 ps
   * - port registers against the mean
     - within 7.3 ps (1,302 registers)
   * - macro clock pins against the flop mean
     - -70.1 to -57.0 ps (fast corner: -42.5 to -24.6 ps)
   * - hold buffers at the tree stage
     - 4,052, most on scan inputs between neighbouring flops

Routing beside the hub
----------------------

The global route of route-0 ended without overflow, but the router warned that 17% of the
die asked for more than detailed routing can fill::

   [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill, up to
   147% near (234.8, 103.7) um. With 9629 tracks over 115% and 0 gcell edges short of free
   tracks ...

Detailed routing stopped after six rounds with 3,464 violations, nearly all on M6 and its
vias (shorts, end-of-line keep-outs, spacing)::

   [WARNING DRT-9910] 3464 violations are left after 6 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (6203 to 4398 in 16 passes).
   Cure: fewer wires over blocks (most over u_bank_crossbar.g_bank\[8\].u_bank.u_ram.ram) ...

The markers cluster over the bank columns beside the hub, banks 6 and 7 (x = 84.7 to 101.4
um) and banks 8 and 9 (223.3 to 240.1 um). Every wire between the hub and a bank of one
field crosses that column, and over a macro the only horizontal layer is M6, since the
macros obstruct M1 to M4. A count of the nets whose pins lie on both sides gave 2,051
across the west column and 1,578 across the east one, against about 2,300 usable M6 tracks
over a column two banks high (1,312 per bank less the M6 straps). With the M6 capacity
lowered by a quarter in a trial global route, 11,367 gcell edges went over, so the global
router has no other way round. A time limit that let the detailed router go on (route-1)
held 5,200 to 5,500 violations for twelve rounds and was stopped and taken out of the
script.

The detailed router's other finding is at the snapshot macros, which stand on top of one
another without a gap. The topmost M4 pin of the lower macro lies within spacing of the
upper macro's obstruction, and three markers stand at y = 126.24 um in every run.

Two floorplan trials were run from copies of the scripts. In seam-1 the upper bank row
stands 8.64 um higher, which leaves a horizontal channel between the rows on M2, M4 and M6
within the same outline (the north band keeps 31.8 um). In seam-2 the two snapshot macros of
each column also stand 2.16 um apart. The third layout below
takes both changes.

.. list-table:: Routing trials on the 59,247-cell netlist
   :header-rows: 1

   * - run
     - die over detailed capacity
     - global-route WNS before repair (ps)
     - router violations
     - slow setup (ps)
     - fast hold (ps)
   * - route-0
     - 17%
     - -204.5
     - 3,464
     - +17.7
     - -1.2
   * - seam-1
     - 9.9%
     - -44.4
     - 5
     - +17.8
     - +1.4
   * - seam-2
     - 10.3%
     - -42.1
     - 0
     - +24.0
     - -0.4

The seam also removes most of the setup loss at global route, because the hub-to-bank wires
no longer detour around the full M6 over the hub-side columns.

Hold at the fast corner
-----------------------

Hold was repaired with a margin of 5 ps at the tree and again on the global routes. The
extracted layout reads 5 to 7 ps worse, and route-0 misses by 1.2 ps at the fast corner
(TNS -2.4 ps), seam-2 by 0.4 ps.

Second layout
-------------

After the first full sign-off run (its record is "First full sign-off run") the clock tree
script removes the scan outputs' dead tie buffers, buffers every port (337 inputs and 374
outputs) and holds each leaf cluster of the tree to 40 um. Route-2 was also built with the
last steps of setup repair at the tree left out, on the guess that they had moved the walk
register's clock leaf; trials showed 352 and 357 ps on that leaf with and without them, so
the option has since been taken out of the script. The mending stage
(``flow/eco.tcl``) extracts the routed layout, repairs slew and hold on it and routes again.
In its first form it repaired hold with a margin of 3 ps. No end missed hold, yet the
repair padded 2,052 ends that met it narrowly with 1,375 buffers, and the router went from
1,333 to over 2,300 violations around them. That run was stopped, and the margin is now just
below zero, which ends such padding. The router's further rounds in the mending stage then
took the violations from 2,207 to 1,781 (route-2).

.. list-table:: Clock tree of route-2, estimated wires
   :header-rows: 1

   * - figure
     - slow corner
     - fast corner
   * - flop insertion, mean
     - 319.9 ps
     - 193.3 ps
   * - flop insertion, range
     - 311.4 to 352.0 ps
     - 181.1 to 218.6 ps
   * - port registers against the mean
     - within 9.5 ps
     - within 11.7 ps
   * - macro clock pins against the flop mean
     - -56.3 to -43.3 ps
     - -35.9 to -18.2 ps

The delay cells ahead of the macro tree are added one at a time while the mean offset lies
more than 9 ps beyond the planned 60 ps. In route-2 the tree alone stood 99 to 112 ps ahead,
two cells left the mean just beyond -69 ps and a third took it to about -50 ps, so the pins
closest to the flops stand 1.7 ps short of the planned window.

Third layout
------------

The floorplan then took the seam of 8.64 um between the bank rows and the 2.16 um gap between
the stacked snapshot macros of seam-2, and design repair at the tree and in the mending stage
now buffers ``scan_en`` too, which it had passed over because the port is held by case
analysis in both modes. Route-3 routed without a violation. The flop tree came out at 316.7
ps mean insertion at the slow corner (307.9 to 332.0 ps), the port registers within 12.1 ps
of the mean, and the macro pins 51.0 to 56.6 ps ahead of it (22.9 to 31.3 ps at the fast
corner). On the extracted layout setup met by 27.2 ps at the slow corner and hold by 2.3 ps at
the fast corner.

Not run
-------

No trial thinned the M6 straps over the macros, which would add about an eighth of M6's
tracks there. Antenna checks found nothing, because the kit states no antenna rules.
