Pelmo-MMP documents
===================

Pelmo-MMP is the mass-quote and market-maker protection engine of the options exchange
matching chip, one flat hard block, ``pelmo_mmp``, in ASAP7. Release 1.8 hands it over at
941 ps as ``pelmo_mmp_eco2`` and at 870 ps as the speed grade ``pelmo_mmp_1150`` of a faster
chip, both with the repaired and scrub-mended RTL. Its documents are
listed below in reading order. The specification derives the design from its targets, the
interface and units chapters are the contracts that the RTL and the testbench are written
to, the remaining chapters cover the layout, the timing constraints and the checks, and
the integration notes give the chip what it needs to place the block.

.. list-table::
   :header-rows: 1

   * - title
     - contents
   * - Pelmo-MMP specification
     - targets, units and data flow, memories, bank count, outline, sustained rate,
       execution latency, floorplan structure, clocking, reset, scan, power grid and status
   * - Pelmo-MMP interface
     - ports, field formats, validation, behaviour at the ports, ordering where requests
       meet, latency, reset and scan
   * - Pelmo-MMP units
     - the units of the RTL, the signals between them and the cycle of each
   * - Protocol models
     - the Murphi models of the protocol and of the execution pipeline, their findings
       and runs
   * - Pelmo-MMP design review
     - faults found in the plan and by the models, their fixes and the runs that cover
       them
   * - Pelmo-MMP floorplan
     - outline, bank fields and fences, macro placement, per-bank distances and slacks,
       keep-outs, pins, power grid, scan chains and the floorplan check
   * - Pelmo-MMP pin order
     - every pin in its order along the edges, held from RTL freeze on
   * - Pelmo-MMP timing constraints
     - clock, port drivers and loads, port budgets, reset and exceptions of each mode
   * - Pelmo-MMP project checks
     - the checks that the sign-off command does not make: scan shift, four-state reset,
       threshold mix and floorplan rules
   * - ECO 1: refusal status of a tripped maker
     - the change of Release 1.4, its logic, testbench cases, estimate, the cells and nets
       touched, and the timing of the grant-status path before and after
   * - Pelmo-MMP integration
     - hand-off views, pins, supply and top layers, keep-out, clock insertion delay, port
       budgets and timing, reset, tick, scan, power and static drop, and the figures that
       are estimates
   * - Pelmo-MMP releases
     - what each release changed, with its figures and runs

The run records are kept apart from these chapters. Runs lists every run with its stage,
slack, overflow and area, and each run that decided something has its own record: First
synthesis and the bank count, Pin access of a mirrored bank, Placement at the slow corner,
Clock tree and routing, First full sign-off run, Second sign-off run and the routed seam,
Power grid on M7 and the third sign-off run, Hold margin, DRC draws and the
clean-checkout sign-off, ECO 1 and Release 1.4, Release 1.5: the testbench, its proofs
and the sign-off in sequence, The 1.15 GHz speed grade: placement, repair and closure,
The repair of Release 1.7: cases, layouts and sign-off, and The scrub mend of Release 1.8:
case, layouts and sign-off.
The tools that run each step, and their versions, are given in Tools.
