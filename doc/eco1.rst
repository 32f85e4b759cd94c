ECO 1: refusal status of a tripped maker
========================================

Release 1.4 refuses an execution of a tripped maker with status 5, where Release 1.3 gives
status 1 to both a tripped and a disabled maker. The order book needs the difference, because
a tripped maker is enabled again only after the exchange's own review, while a disabled one is
a configuration state. The change is made as an ECO on the signed-off layout of Release 1.3,
which stays the frozen base: its RTL, testbench, constraints and scripts are unchanged.

The RTL and testbench change of ECO 1 (``eco/eco1.patch``) is part of the design in use, under
the repair of Release 1.7 and the scrub mend of Release 1.8, which are laid out again. The metal change on the routed database
(``flow/eco1.tcl``), the ECO level's sign-off and the comparison of released DEFs are no
longer built. They run at commit 23493ee, where ``make signoff`` rebuilds Release 1.3 and
the ECO level and this chapter's figures were made.

Change
------

.. list-table::
   :header-rows: 1

   * - status
     - Release 1.3
     - Release 1.4
   * - 5
     - not used
     - refused, tripped: the maker's trip flag is set
   * - 1
     - refused: the maker is not enabled or has tripped
     - refused: the maker is not enabled, and its trip flag is clear
   * - 2, 3, 4, 0
     - unchanged
     - unchanged

Status 1 is 3'b001 and status 5 is 3'b101, so only status bit 2 (``exec_grant_data[18]``)
changes. Its next state gains the selected trip flag, ``tripped[check_maker]``. Ports, pins,
latency, the trip event and the book-update stream stay as they are.

The RTL change, the reference model and testbench changes and the new status table of the
interface form ``eco/eco1.patch``. ``make eco1-source`` applies it to a copy in
``build/eco1/src``, and ``make eco1-synth`` synthesizes that copy with the frozen synthesis
script and settings into ``build/eco1/synth``. That netlist is the ECO level's synthesized
netlist, and its stages guide the ECO level's equivalence proof.

Logic of the change
-------------------

In the signed-off netlist the refusal is a NOR2 of two 64-to-1 selections that synthesis kept
apart, one of the enable flags and one of the trip flags, each decoded from
``check_request_maker``. The next state of status bit 2 is an AND3 of that NOR2, the bit of
``check_status`` and the inverted reset. The patched RTL asks for

    next = (not refused and check_status[2] or tripped[check_maker]) and not reset

which is the old next state ORed with the selected trip flag while no reset is applied. One
AO21 gives it: A1 takes the selected trip flag, A2 the reset gate's net and B the old next
state, and its output drives D of the status register. The 64-to-1 selection that a new
selection would take (about 22 AO222 cells and a decoder) is not needed.

The stage (``flow/eco1.tcl``) finds these nets by query. The register is
``u_exec_pipeline.exec_grant_data[18]``. Of its D driver's inputs, the refusal input is the one
whose fan-in starts at both flag arrays, and the reset input the one that starts at the reset
synchronizer. Of the refusal gate's inputs, the selected trip flag is the one whose fan-in
starts at ``u_protection.tripped`` and ``u_exec_pipeline.check_request_maker`` alone. The stage
stops if any of these is not found exactly once.

Testbench
---------

The reference model gives status 5 ahead of every other refusal, and the patched testbench
judges every grant against it. It has no run of its own, since the testbench has twelve
runs at most, so the directed cases stand in existing runs:

.. list-table::
   :header-rows: 1

   * - case
     - expected status
     - run
   * - the execution in the cycle after a tripping grant, and the tripping grant itself
     - 5, and 0 with the trip bit
     - ``validation``
   * - a stale, a mispriced and an oversized request of a tripped maker
     - 5 each
     - ``validation``
   * - a maker tripped, then disabled, then enabled again
     - 5, 5, then 0
     - ``validation``
   * - two makers tripping in consecutive cycles, and a request of each behind
     - 5 each
     - ``validation``
   * - a maker never enabled, and a disabled maker with live slots, with stale, mispriced
       and oversized requests
     - 1 each
     - ``validation``
   * - a tripped maker in traffic, reset in mid-traffic, then requests in the first cycle
       after the readys rise
     - 5 before the reset, 1 after it
     - ``reset``

The patched testbench must fail on the frozen RTL. ``make eco1-bench-frozen`` builds it with
the RTL of Release 1.3 and requires the ``validation`` run to fail on a grant for which it
expected status 5 and saw status 1. CI runs it at every landing.

Estimate
--------

The routed database of Release 1.3 is filled after routing, so the new cell can stand only
where fill cells are removed. The stage takes the nearest run of fill cells, within 20 um of
the status register, that has exactly the new cell's width (6 sites of 0.054 um) and threshold
voltage, and removes only those. Of the 895,094 fill cells, 741,485 are the two-site
``FILLER_ASAP7_75t_R``, so such a run is three fill cells, or at most six one-site cells. No
gap is left, so the refill adds no cell.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - margin
     - target
   * - logic cells added
     - 1 (AO21x1)
     - 2 cells for an antenna cure by the router
     - cells_added at most 3
   * - fill cells removed
     - 3
     - 3, for a run of one-site fill cells
     - cells_removed at most 6
   * - cells moved
     - 0
     - none
     - cells_moved 0
   * - nets routed again
     - 4: the old next state, the selected trip flag and the reset gate each gain or lose a
       pin, and the new next state is a new net
     - 12, for nets whose wires are torn up after the router stops on a pin without an
       access point
     - nets_rerouted at most 16

The targets stand as goals in ``signoff/pelmo_mmp_eco1.toml``. The frozen check of the
whole run signoff-23 gave 1 cell added, 0 removed, 0 moved and 4 nets routed again. It
counts no fill cell, so the three removed fill cells do not appear in cells_removed.

Stage
-----

``make eco1`` runs ``flow/eco1.tcl`` on ``build/flow/final.odb``, the routed and filled
database of Release 1.3, and writes the ECO level's layout to ``build/eco1/flow``. The stage
reports the timing of the status register's paths from the frozen parasitics, finds the
nets and the run of fill cells, removes those fill cells, adds the AO21 and its output net,
and joins the cell to the fence it stands in. It then destroys the wires of the four touched
nets and routes them again with an incremental global route and a detailed route, which
loads every other wire as it is. If the router stops on a pin without an access point, the
nets that it names lose their wires too and the route runs once more. The remaining gaps are
filled with the frozen flow's fill cells, and the database, DEF, netlist and constraints are
written before extraction, because extraction drops the router's patches. The stage then
extracts, reports the status register's paths again, and ``make eco1-gds eco1-views`` stream
the GDS and write the LEF and the Liberty views of three corners with the frozen flow's
scripts.

Cells and nets touched
----------------------

.. list-table::
   :header-rows: 1

   * - object
     - name
     - change
   * - status register
     - ``u_exec_pipeline.exec_grant_data[18]$_DFF_P_``
     - D moves from ``_039024_`` to ``eco1_trip_status_next``
   * - new cell
     - ``eco1_trip_status`` (AO21x1_ASAP7_75t_R)
     - placed at (173.340, 168.210) um, orientation MX, one row above the status register
   * - fill cells removed
     - ``FILLER_615_3170``, ``FILLER_615_3172``, ``FILLER_615_3174``
     - three two-site FILLER_ASAP7_75t_R under the new cell
   * - old next state
     - ``_039024_``
     - now drives B of the AO21 in place of the register
   * - selected trip flag
     - ``_035944_``
     - gains A1 of the AO21
   * - reset gate
     - ``_030291_``
     - gains A2 of the AO21
   * - new next state
     - ``eco1_trip_status_next``
     - new net from the AO21 to the register

The router left no violation, ``check_antennas`` found none, and no cell was added by the
refill. A comparison of the two DEF files finds one cell added, the three fill cells removed,
no other component changed, one net added and three nets with new wiring.

Timing
------

The grant-status path ends at D of the status register. The table gives its slack from the
stage's timer (runs of ``make eco1``), with extracted parasitics and without sign-off's 5%
OCV, and the block's worst slack from the sign-off command (signoff-19 for Release 1.3,
signoff-23 for the ECO level).

.. list-table::
   :header-rows: 1

   * - path
     - Release 1.3
     - Release 1.4
   * - grant status, setup at SS
     - +182.8 ps (from ``check_request_maker[3]`` through the enable selection, the NOR2
       and the AND3)
     - +157.3 ps (the same path, plus 41.8 ps in the AO21)
   * - grant status, hold at FF
     - +78.7 ps (from ``check_status[2]`` through the AND3)
     - +89.1 ps (from ``check_request_maker[5]`` through the trip selection and the AO21)
   * - block, setup at SS
     - +32.6 ps
     - +32.6 ps
   * - block, hold at FF
     - +7.7 ps
     - +7.7 ps
