Pelmo-MMP floorplan
===================

The block is a 3:2 rectangle with its long edge to the north, where the order book lies and
every data interface leaves. The sixteen slot banks fill two fields, one on the west side
and one on the east side, each two banks high. Between them a hub reaches from the south
edge to the north edge and holds the crossbar, the execution pipeline, ingress, the commit
scheduler, egress, protection and the trip sequencer, with the protection and staging
macros. The bank-slice logic sits in vertical channels inside the bank fields, next to the
pins of its macros.

Every macro stands upright (R0 or MY). A bank turned by 90 degrees would put its transistors
across the gate direction of the FinFET process, so R90 and its variants are never used,
and the floorplan check fails on them.

Outline
-------

The outline follows from the synthesized netlist. The floorplan script adds the area of the
standard cells and of the macros, divides by the starting utilization of 52%, and solves
for a 3:2 die whose core lies one margin inside it. The die height is rounded to 0.54 um,
so that the die width stays on the 0.054 um site grid. The outline was frozen at RTL
freeze from the netlist of the frozen RTL. The script still solves it and stops when the
result differs from the frozen width and height in ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells in the netlist
     - 9,200.7 um2
   * - macros (16 x 256x128, 4 x 256x64, 4 x 64x64)
     - 26,217.0 um2
   * - core target at 52%
     - 68,111 um2
   * - core margin
     - 2.16 um (8 rows) on every side
   * - die (frozen)
     - 324.810 x 216.540 um (70,334 um2)
   * - core
     - 320.490 x 212.220 um (68,014 um2)
   * - utilization at the floorplan, taps included
     - 52.53%

Height and width sums
~~~~~~~~~~~~~~~~~~~~~

The lower bank row sits flush with the south edge of the core, so that no short rows are
left below it. The upper row stands 8.64 um above it. This seam is a routing channel
between the rows. Without it the router left 3,464 violations on M6 over the bank columns
beside the hub (run route-0). With the seam, and the snapshot macros 2.16 um apart, it left
none (runs seam-2 and route-3).

.. list-table:: Height at 16 banks
   :header-rows: 1

   * - part
     - um
   * - south margin
     - 2.16
   * - lower bank row
     - 84.00
   * - seam between the bank rows
     - 8.64
   * - upper bank row
     - 84.00
   * - north band above the bank fields (at least 30)
     - 35.58
   * - north margin
     - 2.16
   * - die height
     - 216.54

A bank pair is a mirrored bank (MY), a channel and an R0 bank. The R0 column starts at the
first 0.432 um grid point (site and M5 track grid) at least 16 um past the mirrored bank,
and the next pair starts on the grid past the R0 bank, back to back with it. The channel
width follows from the bank slices that it holds (see Bank slices).

.. list-table:: Width at 16 banks
   :header-rows: 1

   * - part
     - um
   * - west margin
     - 2.16
   * - west field, two pairs of 16.72 + 16.112 + 16.72, 0.128 apart
     - 99.232
   * - hub
     - 121.952
   * - east field, as the west one
     - 99.232
   * - gap to the east core edge
     - 0.074
   * - east margin
     - 2.16
   * - die width
     - 324.810

At 12 banks the same derivation gives a die of about 280 x 187 um. The two bank rows and
their seam then leave about 6 um above them, far less than the 30 um that the script
requires for the north band, so the script stops with an error. The frozen outline stops
it as well. A 12-bank build would need that band and the pin field above the west field
designed again. The script would place two pairs on the west side and one on the east
side.

Banks
-----

Bank k is the macro of generate index k, found by master name and by the first bracketed
index in its instance name. Pair p holds banks 4p to 4p+3. Pairs 0 and 1 form the west
field (pair 0 at the west edge), and pairs 2 and 3 the east field (pair 3 at the east
edge). In each pair the west column (banks 4p and 4p+1) is mirrored, and the odd bank of
each column stands above the even one.

The table below is generated from the routed database of the signed-off layout. It gives
each bank's distance from the return multiplexer and the worst setup and hold slack of its
request paths (from a hub register to the bank's slice or macro), its return paths (from
the bank's read data to the hub) and its merge paths (from the read data back into the
same slice).

.. include:: bank_paths.rst

Distance does not order the setup slacks. Every bank's worst request path starts at the
crossbar's walk register, whose broadcast tree is shared by all banks, and its wire adds
only 17 to 50 ps of 556 to 761 ps of data delay. The order comes from where the path is
captured and from the slice logic behind it. Most banks capture at the macro's early clock
(228 to 236 ps) and keep 73 to 88 ps. The worst banks end at the slice's hold gate, whose
enable is captured at 178 ps (bank 6), at ``delete_maker`` through 20 to 25 gates (banks 10
and 12), or reach the macro through 23 gates (bank 1). The merge paths are slice
logic alone, from the macro's read data through 16 to 20 gates, and return paths depend on
the depth of the return multiplexer for their bit, from 2 to 7 stages. Hold grows with
distance, because a longer wire adds delay to the data and not to the clock.

Bank slices
-----------

Each bank's slice logic is fenced in the channel beside its macro's pins. A slice holds every
instance whose name begins with ``u_bank_crossbar.g_bank[k].u_bank.``, every gate that lies
both downstream and upstream of these registers and the macro, and every gate upstream of
them whose loads all lie in the slice, such as the slice's own bank decode. Synthesis keeps
no module boundaries, so the placement script finds the gates by tracing the netlist.

A fence stands against the macro's pin edge, outside the halo, as high as the macro, and is
as wide as the slice's cells need at a fill of 50%. The free half takes the buffers of
placement and repair, and later the hold buffers that the macros' 50 ps hold requires on
their inputs. Buffers that placement or repair put inside a fence join its slice. Every other
cell is placed outside the fences, in the strip between two fences or in the hub.

.. list-table:: Channel width
   :header-rows: 1

   * - quantity
     - value
   * - slice cells when the fences are sized
     - 255 to 263 um2, 1,444 to 1,571 cells
   * - fence width at 50% over 84 um
     - 6.10 to 6.26 um
   * - two halos
     - 2.16 um
   * - strip between the fences
     - 1.42 to 1.64 um
   * - channel
     - 16.112 um

The return multiplexer has a fence of its own, 16.36 x 16.74 um, on the hub point
(162.4, 86.2 um), the middle of the hub at the top edge of the lower bank row. It holds
the gates between the bank macros and the execution pipeline's return register
(``return_slot``), 899 cells and 133.7 um2 at 49%. The multiplexer selects by a register in
the hub (``read_bank``). Unfenced, its gates stood beside the banks, so that the select
crossed the die and the selected word crossed it back within one cycle. With the fence the
read data crosses once, which is the return stage of the execution pipeline. The sizes in
this section are those of the layout of run signoff-9.

While the timing-driven placer buffers and resizes, the gates that take a fence's inputs
from outside it are held unchanged, and they are released before repair. Left free, the
placer put the whole fan-out of a walk register bit behind an inverter of the westmost
slice, so that the bit reached the east banks by way of the west edge.

Other macros
------------

The four snapshot macros stand as one mirrored pair, two high, against the back of the east
field, 2.16 um apart, with a 10 um channel of their own, and their tops within 2.16 um of
the top of the bank fields. The counter and limit files stand west of them at the hub
centre, one above the other and facing it (R0). The two staging files stand at the west
side of the hub at the same height, mirrored so that their pins face the ingress logic.
The staging files are told from the protection files by the pattern ``*stag*`` in their
instance names.

Keep-outs
---------

Rows are cut 1.08 um around every macro on all sides, and each remaining row segment ends in
a tap cell, so the short rows beside and between macros stay within the 30 um tap distance.
Taps stand every 25 um in longer rows. The slivers between back-to-back banks (0.128 um)
hold no rows. Macro corners lie on the 0.432 um grid in x and on the 0.048 um M4 track grid
in y, which keeps the bank pins on their tracks in R0 and MY. The lowest macro of each
column also lies on the 2.16 um grid of eight rows. A partial placement blockage
of 70% over the bank channels was tried and left the channels empty, so none is used.

Pins
----

Data pins stand on the north edge on M5, and clock, reset, tick and scan pins on the south
edge on M5. Every pin lies on an M5 track (offset 0.012 um, pitch 0.048 um). Within each
interface the control bits come first, then the data bits in ascending order from west to
east.

.. list-table::
   :header-rows: 1

   * - interface
     - order from west to east
     - span (um)
     - pitch (um)
   * - quote stream
     - ``quote_tvalid``, ``quote_tlast``, ``quote_tready``, ``quote_tdata[0]`` to ``[255]``
     - 6.300 to 130.140
     - 0.480
   * - execution request and grant, centred on the hub
     - ``exec_req_valid``, ``exec_req_ready``, ``exec_req_data[0]`` to ``[63]``,
       ``exec_grant_valid``, ``exec_grant_data[0]`` to ``[31]``
     - 141.180 to 183.516
     - 0.432
   * - book update
     - ``book_tvalid``, ``book_tlast``, ``book_tready``, ``book_tdata[0]`` to ``[255]``
     - 193.788 to 292.860
     - 0.384
   * - trip event
     - ``trip_valid``, ``trip_ready``, ``trip_data[0]`` to ``[63]``
     - 302.220 to 320.940
     - 0.288
   * - south centre
     - ``rst_n``, ``tick``, ``clk`` (at the centre, 162.396), ``scan_en``
     - 159.996 to 163.596
     - 1.2
   * - scan
     - ``scan_in[i]`` and ``scan_out[i]`` at the middle of the i-th sixteenth of the core
     - 11.580 to 313.212
     - 1.2 within a pair

Every pin is 0.024 um wide and reaches 0.5 um into the die. The pin order is held in
Pelmo-MMP pin order, and ``make pin-order`` fails on a layout whose pins differ from it.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, spacing, pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018, pitch 0.54
   * - M5
     - vertical straps, joined to the macros' M4 supply bars
     - 0.12, 0.072, 5.4
   * - M5 over the register files
     - vertical straps in place of the core's
     - 0.12, 0.072, 2.16
   * - M6
     - horizontal straps
     - 0.288, 0.096, 5.4
   * - M7
     - vertical straps, each under the east edge of the M9 strap of its net
     - 0.544, 2.256, 10.8
   * - M8
     - horizontal top straps
     - 1.6, 1.2, 10.8
   * - M9
     - vertical top straps and the block's supply pins
     - 1.6, 1.2, 10.8

Each layer joins the next one up where their straps cross: the rails join M5 by stacked
vias, M5 joins M6, M6 joins M7 with a cut pitch of 0.078 um, and M7 joins M8 and M8 joins
M9 with 0.114 um. With 32 nm cuts, the pitch of 0.078 um leaves 46 nm between V6 cuts,
which the deck's V6 spacing of 45 nm allows. Since each M7 strap lies under an M9 strap of
the same net, M7, M8 and M9 stack at every M8 crossing, and no via pad on M7 is wider than
the strap's 0.544 um, which stays below the deck's M7 width limit of 0.64 um. M6 never
joins a top layer directly, because a stack from M6 to M9 would need M7 pads of the M9
strap's full width.

The straps on M7 take 1.09 um of every 10.8 um, 10% of its tracks, and signals use the
rest. M8 and M9 carry only supply. The floorplan check holds the flow's signal layers to
M7 and the supply pins to M8 and M9. It does not look at straps, so the supply on M7 is
neither accepted nor refused by it.

The specification allows a static drop of 3% a rail, 21 mV at 0.7 V. The sign-off
analysis of run signoff-9 counts 188.3 mW on the workload at the typical corner, 2.7 W/mm2
over the die. It takes every macro at the power of its Liberty view with the
specification's figure added, so a bank draws 7.0 mW over 1,404 um2 (5.0 W/mm2) and a
register file 7.5 mW over 234 um2 (32 W/mm2). The register files are the densest loads of
the block, and the largest drop appears at them. Most of it is lost on M6 between the
points where the straps reach the top layers, and in the vias between an M5 strap and a
register file's M4 bars. The top straps at 10.8 um leave at most 5.4 um of M6 between a
cell and the nearest M7 strap, and the M5 straps at 2.16 um give each M4 bar of a register
file four vias a net instead of one or two.

With each net fed at its 30 pin shapes on M9, the drop peaks at the staging files with
10.6 mV (1.51%) on VDD and 8.8 mV (1.25%) on VSS (run signoff-9). These figures are
estimates, because the macros' power rests on their typical-only views. The kit gives M8
and M9 no resistance, so the placement and corner scripts set 8.4e-3 and 8.9e-3 ohm per
square for them. Both supply nets pass the connectivity check of the grid after it is
built.

Scan chains
-----------

After the floorplan every flip-flop becomes the SDFH cell of the same drive and threshold,
except the two synchronizer stages of ``reset_sync`` (``sync_first`` and ``sync_second``),
which stay plain flip-flops. Scan enable goes to every scan flop. After global placement
the scan flops are sorted by x and cut into 16 strips of equal count. Chain i runs from
``scan_in[i]`` up the west half of strip i and down its east half to ``scan_out[i]``, so
both ends lie near their pins. The tie cell that the synthesized netlist puts on each scan
output is removed. SDFH has only an inverting output (QN), so the value inverts at every
flop along a chain.

.. list-table:: Chains of the routed netlist, run signoff-9
   :header-rows: 1

   * - figure
     - value
   * - scan flops
     - 15,935
   * - flops kept out of the chains
     - 2
   * - chain length
     - 995 (chain 0) and 996 (chains 1 to 15)
   * - polarity from ``scan_in[i]`` to ``scan_out[i]``
     - inverted on chain 0, true on chains 1 to 15

Checks
------

``flow/checks.tcl`` holds a floorplan or a placed design (DEF) and the flow's settings to
these rules, and exits with an error on any failure:

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - outline
     - die aspect 1.5 within 0.005, width over height
   * - utilization
     - cells, taps and macros over the core, 52% within one point, at the floorplan
   * - macro_orientation
     - R0, R180, MX or MY, and R0 or MY for banks
   * - keep_outs
     - macros inside the core without overlap, no cell within 1.08 um of a macro
   * - pin_edges
     - data ports on the north edge, all others on the south edge
   * - pin_order
     - every bus in bit order from west to east, interfaces in the order of the pin table,
       ``clk`` within one pitch of the centre
   * - routing_layers
     - signal layers of the flow up to M7, supply layers M8 and M9, signal pins up to M7,
       supply pins on M8 or M9
   * - scan_chains
     - 16 chains, each traced from ``scan_in[i]`` through buffers and inverters to
       ``scan_out[i]``, every scan flop on exactly one chain

The utilization item is judged on the floorplan, and the other items on the placed design.
``make check-floorplan`` runs both, and then runs the check once more on the placed design
with ``tests/cases/floorplan_faults.tcl``, which turns a bank by 90 degrees, swaps two data
bits, moves a data pin to the south edge, moves a cell into a halo and breaks chain 3. The
target fails unless exactly those five items fail. Routed wires are not traced by
this check, and their layers are judged at sign-off.

What was run
------------

The frozen floorplan was taken from the synthesized netlist to GDS by ``make signoff`` in
a clean checkout of commit 1808fbd (run signoff-9, layout route-6), which gave SIGNOFF
PASS. The check ran on the floorplan of that build, where every item passed with a
utilization of 52.53%, and on its placed design, where every item passed and the fault
file failed the five items that it names. The routed block has 80,773 cells at 57.4% of
the core, no router violation, setup slack of +32.6 ps at the slow corner and hold slack of
+7.7 ps at the fast corner in both modes (run signoff-9). The per-bank slacks are those of
the included table.

Repair at 941 ps
----------------

The repaired and scrub-mended level ``pelmo_mmp_eco2`` is laid out again at 941 ps with the
scripts of Release 1.3 and the outline taken as given (``flow/pelmo_mmp_eco2.tcl``), under
the starting-utilization bound of 53.0% that the speed grade uses. Its netlist of 60,185
cells gives 52.60% at the floorplan, and ``tests/cases/utilization_grown.tcl`` lifts it to
53.04%, which the check fails. The bank fields, macro positions and pin field are those of
Release 1.3, and the LEF written from its layout is byte for byte the committed one. The
table below is generated from its routed database, run scrub-1, the layout of the level in
use at 941 ps. Every bank's paths have positive slack, the worst +27.0 ps on bank 10's
request paths and +59.3 ps on bank 9's merge paths.

.. include:: bank_paths_eco2.rst

Speed grade
-----------

The speed grade ``pelmo_mmp_1150`` takes the outline of Release 1.3 as given. Its floorplan
script still solves a die from the netlist's cells and macros, then sets the frozen width
and height in its place (``outline_given`` in ``flow/pelmo_mmp_1150.tcl``). The
bank fields, the macro positions and the pin field are those of Release 1.3, and the LEF
written from the routed layout is byte for byte the LEF of Release 1.3.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells in the netlist at 870 ps
     - 9,349.4 um2
   * - macros (16 x 256x128, 4 x 256x64, 4 x 64x64)
     - 26,217.0 um2
   * - die, as given
     - 324.810 x 216.540 um (70,334 um2)
   * - core
     - 320.490 x 212.220 um (68,014 um2)
   * - utilization at the floorplan, taps included
     - 52.75%
   * - bound on that utilization
     - 53.0%

The bound is derived in Pelmo-MMP specification, section Speed grade. The floorplan check of
the level judges the utilization against it in place of 52% within one point, and every
other item as for the block. ``tests/cases/utilization_grown.tcl`` adds about 300 um2 of
flip-flops to the floorplan, and the check must then fail the utilization item.

The table below is generated like the one in Banks, from the routed database of run grade-6
at 870 ps, the speed grade's layout of the mended RTL. The macros' early clock of about
60 ps is kept.

.. include:: bank_paths_1150.rst

.. image:: images/pelmo_mmp_1150_small.png
   :width: 640
   :alt: routed speed grade, cells and pins only, with the banks, macros and pin field of Release 1.3

The picture shows the routed speed grade of run grade-6 with wires, grid and fill hidden
(``make small-picture-1150``).

Every bank's request, return and merge paths have positive setup slack at 870 ps. The worst
are bank 7's merge paths (+28.1 ps), and bank 12's request paths (+47.9 ps) and return paths
(+160.6 ps). The smallest hold slack is +40.3 ps, on the request paths of bank 6.
