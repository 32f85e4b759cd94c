Power grid on M7 and the third sign-off run
===========================================

The second full run failed the power grid twice. The deck found 1,327 V6.S.1-2-3 markers
and 126 M7.W.2 markers, all at the stacked vias that joined the M6 straps straight to the
M9 straps through M7 and M8. The grid script asked for a cut pitch of 0.114 um on these
stacks, which the grid generator could not keep on V6 (it warned and drew the V6 arrays
closer), and each stack left an M7 pad of the M9 strap's width (1.6 um) where the deck
allows 0.64 um. The static drop was also over the specification's 3%::

   ir drop/VDD fail 3.4834 % (at most 3), 24.4 mV at u_message_stage.u_even.ram (110.02, 121.92)
   ir drop/VSS fail 3.1769 % (at most 3), 22.2 mV at u_protection.u_counters.ram (166.612, 121.92)

The four worst nodes of each rail were the four register files in the hub. The worst
standard cell beside them read 12.8 mV on VDD and 12.9 mV on VSS, and the mean drop was
2.1 mV, so about half of the peak was lost inside the hub between the register files and
the grid. A register file draws
6.0 mW over 234 um2 in the sign-off's power of the workload (25.6 W/mm2, against
2.7 W/mm2 for the block), and the core's M5 straps
at 5.4 um gave each of its M4 supply bars only one or two vias. Above M5, the current ran
up to 10.8 um along M6 to the next M9 strap.

Fix
---

The grid now has its own M7 straps, 0.544 um wide at a pitch of 10.8 um, each centred
under the M9 strap of its net. M6 joins M7 with a cut pitch of 0.078 um, and M7 joins M8
and M8 joins M9 at 0.114 um, so M7, M8 and M9 stack where they cross and no M7 pad grows
beyond the strap. M8 and M9 went from a pitch of 21.6 um to 10.8 um, since they carry
only supply. The register files got a macro grid of their own with M5 straps at 2.16 um,
which gives every M4 bar four vias a net. The grid's vias came out as follows (one net):

.. list-table::
   :header-rows: 1

   * - via
     - count
     - cuts
     - cut size and pitch (nm)
   * - M6 to M7
     - 1,200
     - 4 x 7
     - 32, 78
   * - M7 to M8
     - 600
     - 14 x 5
     - 32, 114
   * - M8 to M9
     - 600
     - 14 x 14
     - 40, 114

The M7 straps take 10% of its tracks. The routed layout (route-4) was built by
``make gds views`` with 8 threads, from the floorplan on, with the grid above and the
``scan_en`` slew repair described in "Second sign-off run and the routed seam". The
detailed router ended with no violation in routing, the mending stage and fill, and
the antenna check found none. The flow's own checks passed on the routed netlist: floorplan
check, pin order, scan shift through all 16 chains, the four-state reset run on the RTL and
the netlist, and an SLVT share of 8.15% of 79,651 cells.

Third run
---------

The third full run (``signoff run --record``, 8 cores, 37 minutes) judged route-4. It
started on commit 7e4e76e with this grid in the working tree, the content that commit
12c10d7 then took in. It ended::

   SIGNOFF FAIL pelmo_mmp (not signed off): 19 passed; failed: bench, coverage, mutants,
   gatesim, structure, routing, ir, drc, electrical

Every item that failed was a row of ``signoff/pending`` under which nothing failed any
more, and the list of open items is now cleared. The ordering test passes on the RTL and on
both netlists, the scan enable pins meet their slew limit, and no rule of the deck that a
stock block keeps is broken. The drop now peaks at the same register files, at less than
half the old figure::

   VDD  Worstcase IR drop: 1.06e-02 V  Percentage drop  : 1.51 %
   VSS  Worstcase IR drop: 8.76e-03 V  Percentage drop  : 1.25 %

.. list-table:: Second and third run
   :header-rows: 1

   * - figure
     - second run (route-2)
     - third run (route-4)
   * - setup slack, SS, functional
     - +35.6 ps
     - +32.6 ps
   * - hold slack, SS and TT
     - +19.8 and +9.9 ps
     - +16.4 and +7.1 ps
   * - hold slack, FF
     - +1.6 ps
     - +2.2 ps
   * - setup slack at TT and FF, functional
     - +175.0 and +232.3 ps
     - +186.9 and +239.1 ps
   * - setup slack in shift mode, SS
     - +899.3 ps
     - +890.9 ps
   * - clock latency at SS, skew, port skew
     - 313.5, 82.5, 32.1 ps
     - 323.0, 42.2, 25.9 ps
   * - clock slew
     - 56.8 ps
     - 28.9 ps
   * - scan enable pins over their slew limit, SS
     - 123
     - 0
   * - router violations
     - 2,113
     - 0
   * - DRC markers judged
     - 1,640
     - 0
   * - LVS shorts
     - 225
     - 0
   * - power
     - 188.8 mW
     - 188.2 mW
   * - static IR drop, VDD and VSS
     - 3.48% and 3.18%
     - 1.51% and 1.25%
   * - cells placed, utilization
     - 79,954, 57.3%
     - 79,651, 57.3%

Hold in shift mode equals that of the functional mode at every corner.

Not checked
-----------

The deck ran on 146 of the die's 726 windows, which the command draws at random, so DRC
is clean on a sample of a fifth of the die and not verified over all of it. The macros are
black boxes with typical-only views, so the timing paths through them, their power and the
drop are estimates. No run has yet been made without the pending list, so the verdict
that it gives is still to be seen.

Run with the open items cleared
-------------------------------

Every row of ``signoff/pending`` named an item under which nothing failed any more, so the
list was removed and the same layout was judged again in full (``signoff run --record``,
33 minutes, alone on the machine). It ended::

   SIGNOFF PASS pelmo_mmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The figures equal those of the run above. The DRC deck ran on the sign-off command's sample
of the die's 10 um windows (146 of 726), the kit has no antenna rules, and every figure that
rests on the typical-only SRAM views is an estimate.
