First synthesis and the bank count
==================================

The whole RTL was synthesized at 16 and at 12 slot banks to size the block and to choose
``NUM_BANKS``. Both runs used the project's synthesis script with the slow-corner Liberty of
the LVT, RVT and SLVT cells, registers kept as written, and the functional constraints at
941 ps. The SRAMs are black boxes and count as one cell each.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - cells
     - cells without buffers and ties
     - registers
     - clock gates
     - macros
     - SLVT share
     - estimated setup slack
   * - 16
     - 58,673
     - 58,597
     - 15,934
     - 111
     - 24
     - 5.4%
     - -46 ps
   * - 12
     - 50,868
     - 50,804
     - 14,266
     - 99
     - 20
     - 4.2%
     - -36 ps

Each bank adds (58,673 - 50,868) / 4 = 1,951 cells, 417 of them registers, and the rest of the
block takes 27,453 cells. The count then runs from 50,868 at 12 banks to 58,673 at 16, in steps
of 1,951. A check run at 15 banks gave 56,802 cells against 56,722 by this rule.

Twelve banks come nearest to the planned 50,000 cells, at 868 over, with 3,072 slots. The
sustained rate decides against them. A workload of 64-entry messages on random slots with one
execution request every four cycles, run on the whole RTL, gave these rates:

.. list-table::
   :header-rows: 1

   * - ``NUM_BANKS``
     - entries a cycle
   * - 12
     - 1.207
   * - 13
     - 1.204
   * - 14
     - 1.232
   * - 16
     - 1.238

At 12 and 13 banks the rate lies within 0.6% of the specification's 1.2, which leaves no room
for the testbench's own measurement window or for later changes to the commit path. At 16
banks the testbench's workload run gives 1.24. ``NUM_BANKS`` stays at 16, so the block has
58,673 cells, 17% over the estimate and well inside the size check's 1.5 times the planned
66,700. The commit scheduler's lookahead window accounts for about 7,700 of the cells above
the first synthesis, which gave 51,588 cells at 16 banks and 45,113 at 12 (1,619 a bank)
before the window was added.

The SLVT share stays far below the specification's 35% with every SLVT cell allowed, so no
SLVT cell is barred. The synthesis script fails where the share passes 35%.

Worst paths at 941 ps
---------------------

Synthesis times its netlist with an estimate of the layout (wires, clock tree and port
buffers) and found the clock missed by 46 ps at 16 banks. Its own report, with ideal clocks
and wires by fan-out only and before any repair, gives the worst path of each group:

.. list-table::
   :header-rows: 1

   * - group
     - slack
     - from
     - to
   * - input to register
     - -133 ps
     - ``trip_ready``
     - ``u_trip_sequencer.trip_queue_full``
   * - register to register
     - -156 ps
     - ``u_commit_scheduler.odd_ask_size[1]``
     - ``u_commit_scheduler.window[12][66]``
   * - register to SRAM
     - -47 ps
     - ``u_protection.queue_read[2]``
     - snapshot SRAM 1, ``addr_in[2]``
   * - SRAM to register
     - -44 ps
     - slot SRAM of bank 4, ``rd_out``
     - ``u_bank_crossbar.g_bank[4].u_bank.delete_maker[3]``
   * - register to output
     - +234 ps
     - ``u_book_egress.shown_slot``
     - ``book_tdata[0]``

``trip_ready`` passed through the queue's full flag before its first register. The flag now
ignores the pop of the same cycle, so ``trip_ready`` reaches only the trip port register's load
enable and the queue head. The register path in the
commit scheduler runs through 23 cells, two of them driving 23 and 26 loads, to one entry of
the commit window. Both need changes in the RTL. The SRAM paths lose the 50 ps input setup and
the 218 ps read delay of the macros, which placement and the tree's early SRAM clock are to
recover.

Not checked
-----------

These figures come from synthesis alone. Timing after placement and the SLVT share of the final
netlist are judged in the layout runs.
