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
so that the die width stays on the 0.054 um site grid.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells in the netlist
     - 7,947.0 um2
   * - macros (16 x 256x128, 4 x 256x64, 4 x 64x64)
     - 26,217.0 um2
   * - core target at 52%
     - 65,700 um2
   * - core margin
     - 2.16 um (8 rows) on every side
   * - die
     - 319.140 x 212.760 um (67,900 um2)
   * - core
     - 314.820 x 208.440 um (65,621 um2)
   * - utilization at the floorplan, taps included
     - 52.54%

Height and width sums
~~~~~~~~~~~~~~~~~~~~~

Banks stand directly on top of one another, and the lower row sits flush with the south
edge of the core, so that no short rows are left below it.

.. list-table:: Height at 16 banks
   :header-rows: 1

   * - part
     - um
   * - south margin
     - 2.16
   * - lower bank row
     - 84.00
   * - upper bank row
     - 84.00
   * - north band above the bank fields (at least 30)
     - 40.44
   * - north margin
     - 2.16
   * - die height
     - 212.76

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
     - 116.336
   * - east field, as the west one
     - 99.232
   * - gap to the east core edge
     - 0.020
   * - east margin
     - 2.16
   * - die width
     - 319.140

At 12 banks the same derivation gives a die of about 280 x 187 um. The two bank rows then
leave about 14 um above them, less than the 30 um that the script requires for the north
band, so the script stops with an error. A 12-bank build needs that band and the pin
field above the west field reviewed first. The script would place two pairs on the west
side and one on the east side.

Banks
-----

Bank k is the macro of generate index k, found by master name and by the first bracketed
index in its instance name. Pair p holds banks 4p to 4p+3. Pairs 0 and 1 form the west
field (pair 0 at the west edge), and pairs 2 and 3 the east field (pair 3 at the east
edge). In each pair the even column of banks is mirrored. The distance is measured from the
hub point (159.6, 86.2 um), the centre of the hub on the seam between the bank rows, to the
middle of the bank's pin edge, along x and y.

The slack columns come from the placed design at the slow corner (0.63 V, 100 C) with
ideal clocks, wires estimated from placement, 5% OCV, 28 ps of setup uncertainty and the
10% derate of the macros' typical-only views, so they are estimates. A request path starts
at a register in the hub and ends in the bank's slice or at its macro. A return path starts
at the bank's read data and ends in the hub. A merge path starts at the read data and ends
in the same slice or at the macro's own inputs, as the read-merge-write of a commit or a
walk row does.

.. list-table::
   :header-rows: 1

   * - bank
     - orientation
     - pin edge x, y (um)
     - distance (um)
     - request slack (ps)
     - return slack (ps)
     - merge slack (ps)
   * - 0
     - MY
     - 18.9, 44.2
     - 182.7
     - 112.5
     - 144.7
     - 122.8
   * - 1
     - MY
     - 18.9, 128.2
     - 182.7
     - 104.8
     - 188.9
     - 109.2
   * - 2
     - R0
     - 35.0, 44.2
     - 166.6
     - 108.9
     - 238.9
     - 132.1
   * - 3
     - R0
     - 35.0, 128.2
     - 166.6
     - 86.1
     - 377.3
     - 95.7
   * - 4
     - MY
     - 68.6, 44.2
     - 133.0
     - 125.0
     - 283.4
     - 128.3
   * - 5
     - MY
     - 68.6, 128.2
     - 133.0
     - 137.9
     - 382.3
     - 111.0
   * - 6
     - R0
     - 84.7, 44.2
     - 116.9
     - 77.5
     - 218.5
     - 81.3
   * - 7
     - R0
     - 84.7, 128.2
     - 116.9
     - 116.0
     - 396.9
     - 94.7
   * - 8
     - MY
     - 234.4, 44.2
     - 116.9
     - 119.7
     - 342.4
     - 126.4
   * - 9
     - MY
     - 234.4, 128.2
     - 116.9
     - 93.0
     - 332.2
     - 89.7
   * - 10
     - R0
     - 250.6, 44.2
     - 133.0
     - 106.8
     - 234.8
     - 86.4
   * - 11
     - R0
     - 250.6, 128.2
     - 133.0
     - 141.4
     - 339.0
     - 111.9
   * - 12
     - MY
     - 284.1, 44.2
     - 166.6
     - 118.9
     - 202.7
     - 124.7
   * - 13
     - MY
     - 284.1, 128.2
     - 166.6
     - 117.4
     - 278.8
     - 122.8
   * - 14
     - R0
     - 300.2, 44.2
     - 182.7
     - 110.8
     - 231.0
     - 101.4
   * - 15
     - R0
     - 300.2, 128.2
     - 182.7
     - 114.7
     - 308.6
     - 105.2

Every bank meets setup, with at least 77 ps on its request paths, 144 ps on its return
paths and 81 ps on its merge paths. The distance alone does not order the slacks, because
each bank's paths run through its own fence and through buffer trees shared with the other
banks. The tightest request paths end in the slices' commit queues (from ``port_a_reg`` and
``port_b_reg``) and at the macros' inputs (from the execution pipeline's issue and
write-back registers). The tightest merge paths run from the maker field of the read data, at the
bottom of the pin edge, through the sweep-mask lookup to ``delete_maker`` and to the write
data 40 to 75 um higher up the same edge.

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
   * - slice cells after the scan swap
     - 253 to 261 um2, 1,443 to 1,523 cells
   * - fence width at 50% over 84 um
     - 6.05 to 6.21 um
   * - two fences and two halos
     - 14.58 um
   * - strip between the fences
     - 1.53 um
   * - channel
     - 16.112 um

The return multiplexer has a fence of its own, a square of 16.3 x 16.7 um on the hub point.
It holds the gates between the bank macros and the execution pipeline's return register
(``return_slot``), 896 cells and 132 um2 at 48%. The multiplexer selects by a register in
the hub (``read_bank``). Unfenced, its gates stood beside the banks, so that the select
crossed the die and the selected word crossed it back within one cycle. With the fence the
read data crosses once, which is the return stage of the execution pipeline.

While the timing-driven placer buffers and resizes, the gates that take a fence's inputs
from outside it are held unchanged, and they are released before repair. Left free, the
placer put the whole fan-out of a walk register bit behind an inverter of the westmost
slice, so that the bit reached the east banks by way of the west edge.

Other macros
------------

The four snapshot macros stand as one mirrored pair, two high, against the back of the east
field, with a 10 um channel of their own, and their tops within 2.16 um of the top of
the bank fields. The counter and limit files stand west of them, facing the hub centre (R0). The two
staging files stand at the west side of the hub at the same height, mirrored so that their
pins face the ingress logic. The staging files are told from the protection files by the
pattern ``*stag*`` in their instance names.

Keep-outs
---------

Rows are cut 1.08 um around every macro on all sides, and each remaining row segment ends in
a tap cell, so the short rows beside and between macros stay within the 30 um tap distance.
Taps stand every 25 um in longer rows. The slivers between back-to-back banks (0.128 um)
hold no rows. Macro corners lie on the 0.432 um grid in x and on the 0.048 um M4 track grid
in y, which keeps the bank pins on their tracks in R0 and MY. A partial placement blockage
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
     - 4.9 to 128.7
     - 0.480
   * - execution request and grant, centred on the hub
     - ``exec_req_valid``, ``exec_req_ready``, ``exec_req_data[0]`` to ``[63]``,
       ``exec_grant_valid``, ``exec_grant_data[0]`` to ``[31]``
     - 138.4 to 180.7
     - 0.432 to 0.480
   * - book update
     - ``book_tvalid``, ``book_tlast``, ``book_tready``, ``book_tdata[0]`` to ``[255]``
     - 189.5 to 288.6
     - 0.384
   * - trip event
     - ``trip_valid``, ``trip_ready``, ``trip_data[0]`` to ``[63]``
     - 296.6 to 315.3
     - 0.288
   * - south centre
     - ``rst_n``, ``tick``, ``clk`` (at the centre, 159.56), ``scan_en``
     - 157.2 to 160.8
     - 1.2
   * - scan
     - ``scan_in[i]`` and ``scan_out[i]`` at the middle of the i-th sixteenth of the core
     - 11.4 to 307.7
     - 1.2 within a pair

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
     - vertical straps, each centred under the M9 strap of its net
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

The specification allows a static drop of 3% a rail, 21 mV at 0.7 V. The block draws
188 mW over 0.0703 mm2 (2.7 W/mm2), and a register file draws its 1.5 mW over 234 um2
(6.4 W/mm2). The four register files stand together in the hub, so the largest drop
appears there. Most of it is lost on M6 between the points where the straps reach the top
layers, and in the few vias between an M5 strap and a register file's M4 bars. The top
straps at 10.8 um leave at most 5.4 um of M6 between a cell and the nearest M7 strap, and
the M5 straps at 2.16 um give each M4 bar of a register file four vias a net instead of
one or two. On the routed layout the drop peaks at the register files with 10.6 mV (1.51%)
on VDD and 8.8 mV (1.25%) on VSS. These figures are estimates, because the macros' power is
only what the specification counts for them. The kit gives M8 and M9 no resistance, so the
placement and corner scripts set 8.4e-3 and 8.9e-3 ohm per square for them. Both supply
nets pass the connectivity check of the grid after it is built.

Scan chains
-----------

After the floorplan every flip-flop becomes the SDFH cell of the same drive and threshold,
except the two synchronizer stages of ``reset_sync`` (``sync_first`` and ``sync_second``),
which stay plain flip-flops. Scan enable goes to every scan flop. After global placement
the scan flops are sorted by x and cut into 16 strips of equal count. Chain i runs from
``scan_in[i]`` up the west half of strip i and down its east half to ``scan_out[i]``, so
both ends lie near their pins. The chains invert, since SDFH has only QN. The tie cell that
the synthesized netlist puts on each scan output is removed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - scan flops
     - 14,024
   * - flops kept out of the chains
     - 2
   * - chain length
     - 876 to 877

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

``tests/cases/floorplan_faults.tcl`` turns a bank by 90 degrees, swaps two data bits,
moves a data pin to the south edge, moves a cell into a halo and breaks chain 3. With it
the check must fail on the five items above it names. Routed wires are not traced by this
check; their layers are judged at sign-off.

What was run
------------

The floorplan, scan, grid and placement stages ran on the 16-bank synthesized netlist with
the functional constraints, and the check passed on the floorplan and the placed design and
failed on the fault file as intended. The placed design meets setup at the slow corner with
53.4 ps to spare, under ideal clocks. Clock tree, routing, hold and the shift mode were not
run. A trial global route of the placed design had no overflow.
