Second sign-off run and the routed seam
=======================================

The second full run (``signoff run --record``, 8 cores, 33 minutes) judged route-2, the
layout with the dead tie buffers removed, every port buffered and the leaf clusters held to
40 um. It ended::

   SIGNOFF FAIL pelmo_mmp (not signed off): 13 passed; failed: bench, coverage, mutants,
   gatesim, equiv, rtl, structure, routing, power, ir, drc, lvs, parasitics, ...

Most of the failures were rows of ``signoff/pending`` under which nothing failed any more.
The final netlist now passes every test that the RTL passes, the equivalence checks prove
it against the synthesized netlist and the RTL, and the workload gives its power. The
record of figures went to ``runs/signoff.csv``.

.. list-table:: First and second run
   :header-rows: 1

   * - figure
     - first run (route-0)
     - second run (route-2)
   * - setup slack, SS
     - +5.4 ps
     - +35.6 ps
   * - hold slack, FF
     - +4.1 ps
     - +1.6 ps
   * - clock latency at SS, skew, port skew
     - 313.2, 84.1, 20.5 ps
     - 313.5, 82.5, 32.1 ps
   * - clock pin slew at TT
     - 78.4 ps
     - 56.8 ps
   * - final-netlist tests failing
     - 10 of 10
     - 1 of 10 (as on the RTL)
   * - router violations
     - 3,971
     - 2,113
   * - DRC markers judged
     - 1,734
     - 1,640
   * - LVS shorts
     - 127
     - 225
   * - power
     - not run
     - 188.8 mW
   * - static IR drop, VDD and VSS
     - not run
     - 3.48% and 3.18%

The test ``ordering`` fails on the RTL as well (a grant in cycle 13,552 where 13,550 is
expected), while its case file was being changed in the working tree, so it is no layout
fault. The drop peaks at the staging macro ``u_message_stage.u_even`` (24.4 mV) and at the
counter macro (22.2 mV), which the grid reaches only through the M5 straps over their M4
pins. The V6 and M7 markers of the grid's via stacks stand as before.

The port skew rose to 32.1 ps at SS, which the clocks check still passed within its limit
of 5% of the period.

Route-3
-------

Route-3 added the seam between the bank rows and the gap between the snapshot macros to
the floorplan, and buffered ``scan_en``. A partial run (``--only
slack,electrical,clocks,routing,drc,lvs``) judged it. Slack passed at every corner in both
modes, and LVS found neither shorts nor opens. The results of the other checks are in the
runs table and in ``signoff/pending``.

83 scan enable pins were still over their slew limit at SS (466.6 ps on
``write_slot[10]``). The timer gives a net under case analysis no real slew, so design
repair never saw them. Measured on route-3, the same pin reads 109 ps with ``scan_en`` held
and 486 ps without. Design repair now runs with the case analysis lifted from ``scan_en``.
That change has not yet been through a layout or a sign-off run.
