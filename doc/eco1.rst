ECO 1: refusal status of a tripped maker
========================================

Release 1.4 refuses an execution of a tripped maker with status 5, where Release 1.3 gives
status 1 to both a tripped and a disabled maker. The order book needs the difference, because
a tripped maker is enabled again only after the exchange's own review, while a disabled one is
a configuration state. The change is made as an ECO on the signed-off layout of Release 1.3,
which stays the frozen base: its RTL, testbench, constraints and scripts are unchanged, and
``make signoff`` still rebuilds it.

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

The targets stand as goals in ``signoff/pelmo_mmp_eco1.toml``.
