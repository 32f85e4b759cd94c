Placement at the slow corner
============================

The placed design was timed at the slow corner (0.63 V, 100 C) with ideal clocks and
wires estimated from placement. The functional constraints set 28 ps of setup
uncertainty, 5% early and late derates on cells and nets, and 10% on the SRAM macros,
whose single typical view is used at every corner. The derates were seen to apply: the
bank macro's clock-to-output reads 239.8 ps, its 218 ps times 1.10, and without the
derates the worst slack of the final run rises from 53.4 to 91.8 ps. All figures rest on
the typical-only macro views and are estimates. The target for this stage was a worst
slack no worse than -47 ps, 5% of the period.

Each run executed the floorplan, scan swap, power grid and placement scripts of ``flow/``
in that order, with the functional constraints and 6 threads. The runs table lists them.

Bank slices left the channels
-----------------------------

The first placement missed by 957.6 ps (TNS -1,502,167 ps). Every bank's worst path ran
from its read data through the slice's merge logic to its own write data. The read data
also feeds the return multiplexer in the hub, and the placer had drawn the slice's first
gates toward the hub, so that the word crossed the die and came back in one cycle::

   239.80  239.80 v u_bank_crossbar.g_bank[0].u_bank.u_ram.ram/rd_out[0] (fakeram_256x128)
   390.29  630.09 ^ _054524_/Y (INVx6_ASAP7_75t_SL)
   ...
    48.72 1820.57 ^ u_bank_crossbar.g_bank[0].u_bank.u_ram.ram/wd_in[31] (fakeram_256x128)
          -957.57   slack (VIOLATED)

The INVx6 stood at x = 152 um, 133 um from the bank's pins, with 33 loads. Each slice was
then fenced beside its macro's pins, at a fill of 50%, and the bank channels were widened
from 10 to 16 um to take two such fences (Pelmo-MMP floorplan, Bank slices). The worst
slack rose to -428.3 ps (run place-1).

Timing weights were off
-----------------------

The global placement call still carried the option that lets unfixed ports move along
the edge. The tool's help states that this option also turns off the timing and
routability aims, so placement had never been timing-driven. The pins are fixed by the
floorplan, so the option was dropped, and the worst slack rose to -166.0 ps (place-2).

The return select and the slice decode
--------------------------------------

Two kinds of path remained. The return multiplexer's gates stood beside the banks, so
that its select (``read_bank``, a register in the hub) travelled to the west edge and
the chosen word came back, over 700 ps of buffers and wire in one cycle. The bank decode of a slice had
been left outside its fence and stood in the hub, so a request path went from the hub to
the slice, back to the hub and again to the slice. The return multiplexer got a fence of
its own on the hub point, and every gate upstream of a slice whose loads all lie in the
slice joined that slice's fence (place-3). The hub paths then met, but the request paths
fell to -197.4 ps::

   130.7 u_bank_crossbar.walk_reg[49]$_DFF_P_/QN (113.9,56.7)
   250.2 _056340_/A (33.3,2.7) INVx3_ASAP7_75t_SL
   ...
   548.3 _063363_/A2 (285.4,6.2) AO21x1_ASAP7_75t_SL

The inverter ``_056340_`` belongs to slice 2 and drove a single gate there in the
netlist. The timing-driven placer, which buffers and resizes as it spreads, had hung the
whole fan-out of the walk register bit behind it, so that the bit reached bank 12 at the
east edge by way of the west edge. Up to place-3, cells also joined a fence after repair
by position alone, so netlist cells that the placer had left inside a fence were caught as
well (in place-2 a bit of the walk register itself). Only cells that placement or repair
create now join a fence (place-4, no change in slack).

Two ways of keeping the netlist still were rejected. Placement with its buffering turned
off gave -377.2 ps (place-5), and a first unfenced placement followed by a fenced one with
the netlist frozen gave -383.2 ps (place-6), because the first run's buffer trees suited
the other placement. Holding only the gates that take a fence's inputs from outside it,
and releasing them before repair, kept the buffering and cured the detour: -142.8 ps,
TNS -46,655 ps (place-7).

Setup repair
------------

All but one of the 1,330 misses of place-7 were hub-to-bank paths. The worst ran from the
walk register through a buffer tree from the west channel to the east edge and then
through the age subtraction of slice 13, 12 logic levels in all. Timing repair after the
design repair, followed by legalization, met every endpoint (place-8). The snapshot
macros' channel, which had widened with the bank channels, was returned to 10 um
(place-9), and that run is the result. Its timing repair resized 25,563 cells, 16,935 of
them to another threshold voltage, added 70 buffers and rebuilt 630 logic cones.

.. list-table:: Worst setup slack by run
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
   * - place-0
     - as committed
     - -957.6
     - -1,502,167
     - 5,995
   * - place-1
     - slice fences, 16 um channels
     - -428.3
     - -566,147
     - 5,209
   * - place-2
     - timing-driven placement
     - -166.0
     - -11,648
     - 419
   * - place-3
     - return multiplexer fence, slice decode in the fences
     - -197.4
     - -137,675
     - 1,830
   * - place-4
     - only new cells join a fence
     - -197.4
     - -137,674
     - 1,830
   * - place-5
     - netlist frozen in placement (rejected)
     - -377.2
     - -838,992
     - 5,575
   * - place-6
     - two placements (rejected)
     - -383.2
     - -633,750
     - 4,592
   * - place-7
     - fence inputs held in placement
     - -142.8
     - -46,655
     - 1,330
   * - place-8
     - setup repair
     - +20.2
     - 0
     - 0
   * - place-9
     - snapshot channel at 10 um
     - +53.4
     - 0
     - 0

Paths by group
--------------

.. list-table:: Worst path of each group in place-9
   :header-rows: 1

   * - group
     - slack (ps)
     - worst path
     - logic levels, buffers
     - wire (um)
   * - hub registers
     - 53.4
     - ``return_request[34]`` to ``check_percentage[21]`` (quantity times reciprocal)
     - 21, 3
     - 33
   * - hub to bank
     - 77.5
     - ``port_a_reg[119]`` to bank 6's commit queue
     - 4, 9
     - 393
   * - inside the slices
     - 81.3
     - bank 6 ``rd_out[0]`` to ``delete_maker[0]`` (sweep-mask lookup)
     - 15, 4
     - 258
   * - inputs
     - 76.3
     - ``quote_tvalid`` to ``quote_tready``
     - 5, 1
     - 123
   * - macro outputs
     - 96.6
     - snapshot macro 2 ``rd_out[44]`` to ``walk_window_series[9]``
     - 12, 2
     - 307
   * - outputs
     - 138.6
     - ``shown_valid`` to ``book_tdata[254]``
     - 3, 6
     - 100
   * - bank to hub
     - 144.7
     - bank 0 ``rd_out[1]`` to ``return_slot[1]``
     - 2, 3
     - 255
   * - macro inputs
     - 162.9
     - ``queue_read[0]`` to snapshot macro 3 ``addr_in[6]``
     - 13, 4
     - 299

The wire column adds the distances between successive cells of the path. The tightest
paths are bound by logic depth, not by wire: the percentage product in the execution
pipeline's check stage (21 levels within 33 um) and the protection totals (21 to 22
levels, 82 ps). No path of this run needs an RTL change to meet the target. If later stages
lose the margin, the following changes would shorten the bank paths, each at the cost
noted:

- Register the read data in each slice before the merge and the return. The merge then
  starts from a register beside the pins, and the return crosses the die from a register.
  It uses the spare cycle of the 7-cycle grant and adds 2,048 flip-flops.
- Register a copy of ``walk_op`` in each slice. The walk's fields hold for a whole row,
  so only the start of a walk is one cycle later.
- Register in each slice whether the last read was its own, and OR the gated words of a
  channel's four banks there. The long select disappears and the return spine carries
  four words per side instead of sixteen.

What was not checked
--------------------

Hold was not repaired at this stage. Its worst slack at the slow corner with ideal clocks
is -8.9 ps, and the fast corner, the shift mode, the clock tree and routing were not run.
SLVT cells make 9.0% of the standard cells (5,610 of 62,064, taps left out), against the
specification's 35%. The placed netlist was proved equivalent to the synthesized netlist,
with ``scan_en`` held low and the scan outputs left out, so the repair's rebuilt cones are
covered. It was not compared with the RTL in this run.

A trial global route of the final placement left no overflow, but its estimate puts 21.5%
of the die above what detailed routing can fill, against 10.1% for place-0, and the wire
length grew from 1,242,713 to 1,591,084 um. The tightest spot (230.3, 28.5 um) lies over bank 8, where
the read data leaves the pin edge for the hub on M5 to M7. Detailed routing has to show
whether the return spine fits.
