Pelmo-MMP timing constraints
============================

``pelmo_mmp`` has one clock, ``clk``, from a port on the south edge. It is timed in two
modes, each with its own constraint file. Times are in ps and capacitances in fF, the units
of the ASAP7 Liberty files.

.. list-table::
   :header-rows: 1

   * - mode
     - file
     - ``clk`` period
     - ``scan_en``
     - use
   * - func
     - ``constraints/func.sdc``
     - 941 ps
     - 0 by case analysis
     - functional operation, setup at the slow corner, hold at the fast corner
   * - shift
     - ``constraints/shift.sdc``
     - 10,000 ps
     - 1 by case analysis
     - scan shift at 100 MHz, setup at the slow corner, hold at the fast corner

Both modes are timed at SS (0.63 V, 100 C) for setup and at FF for hold. The tick is a
synchronous pulse and needs no clock of its own.

Clock
-----

.. list-table::
   :header-rows: 1

   * - item
     - setup
     - hold
   * - uncertainty
     - 28 ps
     - 8 ps
   * - cell and net derate, standard cells
     - late 1.05
     - early 0.95
   * - cell derate, SRAM macros
     - late 1.10
     - early 0.90

The SRAM macros (``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_64x64``) have one
typical Liberty view that serves every corner, so their cell delays carry the wider derate,
set on their library cells. Every figure that rests on these views is an estimate.

Before clock tree synthesis the clock is ideal. After it the flow sets ``clock_tree_built``,
sources the file again and times the propagated clock.

Port drivers and loads
----------------------

Every input, ``clk`` included, is driven by ``BUFx4_ASAP7_75t_R``, a mid-size buffer of the
kit that stands for the neighbour's output stage. Every output drives 7.4 fF, the input of
the same buffer in the neighbour plus its wire:

.. list-table::
   :header-rows: 1

   * - part
     - value
   * - ``BUFx4_ASAP7_75t_R`` input pin
     - 0.51 fF
   * - 40 um of M5 at 0.172 fF/um (the kit's extraction figure)
     - 6.86 fF
   * - load on each output
     - 7.4 fF

The 40 um covers the channel between the two blocks and the neighbour's run from its pin to
its first buffer.

Port budgets
------------

Each port delay is the neighbour's share of the cycle. It counts from the mean clock
arrival at the block's registers, so the reference pin of every port delay is the register
whose clock arrives nearest that mean (``at_mean_arrival`` of the sign-off library). Before
the clock tree the delays count from the ideal clock edge. Minimum delays are 0 throughout.
The share left inside is the period less the outside share and the setup uncertainty.

.. list-table:: Functional mode
   :header-rows: 1

   * - interface
     - ports
     - direction
     - outside
     - inside
   * - quote stream
     - ``quote_tvalid``, ``quote_tdata``, ``quote_tlast``
     - in
     - 470 ps
     - 443 ps
   * - quote stream
     - ``quote_tready``
     - out
     - 470 ps
     - 443 ps
   * - execution request
     - ``exec_req_valid``, ``exec_req_data``
     - in
     - 380 ps
     - 533 ps
   * - execution request
     - ``exec_req_ready``
     - out
     - 380 ps
     - 533 ps
   * - grant or refusal
     - ``exec_grant_valid``, ``exec_grant_data``
     - out
     - 420 ps
     - 493 ps
   * - book-update stream
     - ``book_tvalid``, ``book_tdata``, ``book_tlast``
     - out
     - 380 ps
     - 533 ps
   * - book-update stream
     - ``book_tready``
     - in
     - 380 ps
     - 533 ps
   * - trip event
     - ``trip_valid``, ``trip_data``
     - out
     - 470 ps
     - 443 ps
   * - trip event
     - ``trip_ready``
     - in
     - 470 ps
     - 443 ps
   * - window tick
     - ``tick``
     - in
     - 470 ps
     - 443 ps
   * - scan chains
     - ``scan_in``
     - in
     - 470 ps
     - 443 ps
   * - scan chains
     - ``scan_out``
     - out
     - 470 ps
     - 443 ps

A ready or other return signal takes the budget of its interface, because the same
neighbour's logic uses that share of the cycle.

``tick`` comes from the chip's window timer, which gets the largest share that any
interface has. The pin drives ``port_close`` into the ``exec_req_ready`` flip-flop and the
scheduler's tick state in the same cycle, and that path is timed against the 470 ps budget.

``scan_in`` and ``scan_out`` carry nothing while ``scan_en`` is low. They keep a budget in
functional mode all the same, so that every port of the block is timed in every mode and no
exception is needed for them.

.. list-table:: Shift mode
   :header-rows: 1

   * - ports
     - outside
     - inside
   * - ``scan_in``, ``scan_out``
     - 4,000 ps each way
     - 5,972 ps
   * - every functional port
     - as in functional mode
     - over 9,500 ps

The scan budget leaves 40% of the shift period each way to the tester and the chip's scan
routing. The neighbours shift at the same time, so their outputs move, and the functional
ports keep the budgets of functional mode. At 10 ns these hold easily.

Reset
-----

``rst_n`` is asynchronous to ``clk``. It reaches only the first stage of the two-stage reset
synchronizer, which takes both of its edges. It has no port delay. A maximum delay of 941 ps,
counted without clock latency, bounds the wire from the pin to the first stage in both
modes, so an edge of ``rst_n`` is sampled within a cycle of its arrival at the pin. Its hold
check is removed, since the synchronizer resolves an arrival at any time. The minimum reset
length of the interface (8 cycles) covers the two synchronizer stages and this cycle.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_case_analysis 0 scan_en``
     - func
     - functional operation holds ``scan_en`` low, so every scan flop takes D and every
       clock gate follows its enable
   * - ``set_case_analysis 1 scan_en``
     - shift
     - ``scan_en`` is high for the whole shift, so every scan flop takes SI and every clock
       gate is open
   * - ``set_max_delay 941 -ignore_clock_latency -from rst_n``
     - both
     - asynchronous input into the reset synchronizer, bounded as above
   * - ``set_false_path -hold -from rst_n``
     - both
     - the synchronizer resolves any arrival of ``rst_n``

There is no multicycle path and no false path inside the clock. Capture from functional
inputs with ``scan_en`` high, and the transition of ``scan_en`` itself, are not timed, since
the block has no capture mode at speed.

Checks
------

Every landing runs the sign-off command's early check on the placed design in both modes.
It holds the files to the specification's clock, uncertainty, derates and port budgets, the
drivers and loads above, and the exceptions, and it fails on a name that matches nothing or
an endpoint without a constraint. Slack is judged only by the full sign-off run on the routed
layout.

Speed grade
-----------

The speed grade ``pelmo_mmp_1150`` is timed in the same two modes, by
``constraints/pelmo_mmp_1150/func.sdc`` and ``constraints/pelmo_mmp_1150/shift.sdc``. Both
files are arranged as the block's, and they differ from it only in the functional period, the
port budgets and the bound on ``rst_n``. The uncertainty, the derates, the drivers and loads
and the case analysis on ``scan_en`` are those of the block.

The functional clock has a period of 870 ps (1.15 GHz). The shift clock stays at 10,000 ps.

Each port budget keeps the neighbour's share of the period, rounded up to the next
picosecond (Pelmo-MMP specification, section Speed grade). The budgets count from the mean
clock arrival at the registers, as in the block. The block's share of a port path is
therefore the period less the budget and the setup uncertainty, for the grant 870 - 389 -
28 = 453 ps, and the clock tree's insertion delay is not part of it.

.. list-table:: Functional mode of the speed grade
   :header-rows: 1

   * - interface
     - ports
     - direction
     - outside
     - inside
   * - quote stream
     - ``quote_tvalid``, ``quote_tdata``, ``quote_tlast``, and ``quote_tready`` out
     - in
     - 435 ps
     - 407 ps
   * - execution request
     - ``exec_req_valid``, ``exec_req_data``, and ``exec_req_ready`` out
     - in
     - 352 ps
     - 490 ps
   * - grant or refusal
     - ``exec_grant_valid``, ``exec_grant_data``
     - out
     - 389 ps
     - 453 ps
   * - book-update stream
     - ``book_tvalid``, ``book_tdata``, ``book_tlast``, and ``book_tready`` in
     - out
     - 352 ps
     - 490 ps
   * - trip event
     - ``trip_valid``, ``trip_data``, and ``trip_ready`` in
     - out
     - 435 ps
     - 407 ps
   * - window tick
     - ``tick``
     - in
     - 435 ps
     - 407 ps
   * - scan chains
     - ``scan_in``, ``scan_out``
     - in, out
     - 435 ps
     - 407 ps

In shift mode the scan chains keep 4,000 ps each way, and the functional ports keep the
budgets of the table above, with over 9,500 ps inside.

``rst_n`` is bounded by ``set_max_delay 870 -ignore_clock_latency`` in both modes, one
functional period, and its hold check is removed as in the block.
