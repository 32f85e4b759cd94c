Pin access of a mirrored bank
=============================

The bank macros (fakeram_256x128, 16.72 x 84 um) have all 267 signal pins on their left
edge, on M4 at a 0.288 um pitch, and obstruct M1 to M4. In the floorplan every second bank
column is mirrored (MY), so that its pins face the channel that it shares with the next
column. The trial routes one such bank alone in its channel before the floorplan relies
on it, and sizes the channel.

Set-up
------

``flow/pin_access.tcl`` writes a one-bank netlist and routes it on the block's own power
grid (``flow/pdn.tcl``). It runs in the place-and-route tool named in ``tools/README.rst``.
The MY bank stands at the west edge of a one-bank-high core, the channel follows, and a
second bank (R0) closes the channel on the east. Each connected bank gets a slice of about
the real one's size: a read register on every ``rd_out`` bit, two write sources merged by an
AO22 on every ``wd_in`` bit, and address, ``ce`` and ``we`` registers (396 flip-flops and
128 AO22 cells, 132 um2). Rows are cut 1.08 um from the macros, and every row segment ends
in taps. Routing uses M2 to M7.

``PELMO_CHANNEL`` sets the channel width in um. ``PELMO_TRIAL_BANKS=west`` connects the
mirrored bank alone, and ``both`` connects the R0 partner too, so that the channel carries
two slices as in the block. Results go to ``build/flow/pin_access/``.

Results
-------

.. list-table::
   :header-rows: 1

   * - channel (um)
     - banks connected
     - slice cells (um2)
     - row use after legalization
     - router violations
   * - 10
     - MY
     - 132.3
     - 77.1%
     - 1, then 0
   * - 10
     - MY and R0
     - 264.5
     - 80.5%
     - 0
   * - 8
     - MY
     - 132.3
     - 80.3%
     - 0
   * - 8
     - MY and R0
     - 264.5
     - 83.9%
     - 0
   * - 6
     - MY
     - 132.3
     - did not legalize (DPL-0036)
     - not routed
   * - 6
     - MY and R0
     - 264.5
     - 158% at global placement (GPL-0301)
     - not routed

The single violation of the first 10 um run was not at the bank. The clock pin had been
placed off the M5 track grid (``RightWayOnGridOnly`` on M5 at the die edge). Pins are now
snapped to the M5 tracks (offset 0.012 um, pitch 0.048 um) and the run routed clean::

   Violations left: 1 RightWayOnGridOnly on M5.
     1 at ( 23.87 -0.25 ) - ( 23.89 0.25 ): more nets than tracks
   pin access trial: channel 10.00 um, banks west, slice cells 132.3 um2, violations 0
   pin access trial: channel 10.00 um, banks both, slice cells 264.5 um2, violations 0

Every pin of the mirrored bank was reached from the channel, so mirroring costs no pin
access. Down to 8 um the channel is limited by the slice logic that it must hold, not by
the pins. The floorplan keeps the planned 10 um, which leaves room for the real slice, not
yet known when the trial ran, and for the hold buffers that the 50 ps macro hold will add
on the bank inputs.

Not covered
-----------

The trial slice stands in for the real one, and its timing was not judged. Only the
router's own checker ran, not the sign-off DRC deck. The stacked supply vias from M6 to M9
were built with a cut pitch of 0.114 um, and their spacing is still to be confirmed by the
sign-off DRC run.
