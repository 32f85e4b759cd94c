First full sign-off run
=======================

``signoff run signoff/pelmo_mmp.toml`` ran in full, in both modes and every group, on the
layout of route-0 (``make gds views``, 59,247 synthesized cells, 3,464 router violations
left). It took 35 minutes with 8 cores and ended::

   SIGNOFF FAIL pelmo_mmp (not signed off): 16 passed; failed: gatesim, equiv, rtl,
   structure, routing, power, ir, drc, lvs, parasitics, clocks, electrical, record

Timing met at every corner in both modes, and the bench, coverage (100% of lines and
branches), mutants (90%), crossings, constraints, placement and grid passed. Each failing
item stands in ``signoff/pending``. The macros' timing views are typical only, so every
slack that touches a macro is an estimate.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional mode (SS, TT, FF)
     - +5.4, +145.7, +220.1 ps
   * - hold slack, functional mode (SS, TT, FF)
     - +17.7, +10.5, +4.1 ps
   * - setup slack, shift mode (SS)
     - +924.0 ps
   * - clock latency at SS, skew, port skew
     - 313.2 ps, 84.1 ps, 20.5 ps
   * - clock pin slew at TT
     - 78.4 ps (limit 60)
   * - router violations, DRC markers judged
     - 3,971, 1,734
   * - utilization, cell area
     - 57.2%, 12,400 um2
   * - wire length
     - 1,398,506 um (M6 368,284 um)

The final netlist does not work
-------------------------------

Every test of the bench failed on the final netlist, the equivalence checks found 3,866
registers whose next state differs from the synthesized netlist, and power and IR drop had no
workload to run. The structure check gave the cause: each scan output had two drivers. In the
synthesized netlist a tie cell drives each ``scan_out`` bit through a buffer. Scan stitching
moves the port to the chain's last flop, but the buffer stays, on a net that still carries
the port's name. Written to DEF and read back, that net joins the port::

   BUFx2_ASAP7_75t_L _104862_ (.A(net11130), .Y(scan_out[0]));
   assign scan_out[0] = _006211_;

The simulator then merges the two, and the tie drives ``_006211_``, the output of a
functional flop. One of these nets is ``port_b_reg[120]``, which every bank slice decodes,
so the fault reaches the commit queues of all sixteen banks. The equivalence checker proved
the database's own netlist equal to the synthesized one at the tree and at the routed stage,
which placed the fault in the DEF round trip. The clock tree script now removes buffers,
inverters and ties that drive nothing before the tree is built. A DEF written after the
change and read back has no port with two drivers.

Routing and the power grid
--------------------------

The routing, LVS and parasitics failures and most DRC markers come from the congestion on
M6 over the bank columns beside the hub, described in "Clock tree and routing". The DRC
markers on V6 (1,327) and on the width of M7 (124) lie in the power grid's stacks from M6 to
M9. The deck wants 45 nm between V6 cuts, and the grid joins the layers with a cut pitch of
0.114 um.

Limits
------

Three clock pins of the crossbar's walk register had 78.4 ps of slew at the typical corner,
because their leaf buffer drove five flops spread over the die. Leaf clusters are now held
to 40 um. 124 pins went over their slew limit at SS (558.6 ps against 320 ps on
``rebuffer343/A``) on wires that were repaired on global routes and then led round the full
M6. A repair on extracted wires now runs before fill (``flow/eco.tcl``). 189 ports met logic
without a buffer, and every port now gets one before the tree.

Not judged in this run
----------------------

The project's own scripts (scan shift, four-state reset, SLVT share) were not run with it.
The DRC deck ran on 146 of the die's 726 windows. ``runs/signoff.csv`` had no row, since
the run was made without ``--record``.
