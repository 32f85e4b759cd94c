Clock tree and routing
======================

The placed design of ``make place`` was taken through ``flow/cts.tcl``, ``flow/route.tcl``
and ``flow/finish.tcl`` with 6 threads (trials with 8 and 2). Timing was repaired at the
slow corner (SS cells) and the fast corner (FF cells), which share the kit's one set of wire
rules. Final slacks come from the router's own extraction of the routed layout. Every
figure rests on the macros' typical-only views and is an estimate. The runs table lists the
runs under ``cts-0`` to ``seam-2``.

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
each column also stand 2.16 um apart. The floorplan change is in
``build/flow_seam2/floorplan.patch`` and has not been made in ``flow/floorplan.tcl``.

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

Not run
-------

No trial thinned the M6 straps over the macros, which would add about an eighth of M6's
tracks there. Antenna checks found nothing, because the kit states no antenna rules.
