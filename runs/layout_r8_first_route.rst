First detailed route
====================

Run 7's database (routability target 0.85, one track of overflow) went on to
detailed routing on 8 threads. The router stopped after 14 rounds, in 2.3
minutes, with 2,014 violations, all on M4 within 0.1 um of the pin edges of
two SRAM columns: the west middle column (R0, pins at x = 28.52 um) and the
west inner column (MY, pins at x = 45.24 um)::

  [WARNING DRT-9910] 2014 violations are left after 14 rounds; this layout does not close.
  [INFO DRT-9984] Why: the count no longer falls. Cure: move what is fixed at the places above (obstructions, straps, pins), or give the pins there room.
  Metal Spacing M4 1021, Lef58EolKeepOut M4 291, Lef58SpacingEndOfLine M4 289, Short M4 228 (to VDD and VSS), Corner Spacing M4 143

The SRAM pins are 24 nm squares on M4 at the macro edge, below an M1 to M3
obstruction over the whole macro, an M4 obstruction from 100 nm inward and M4
supply pins from 48 nm inward. In both failing columns an M5 track crosses
every pin (at 28.524 and 45.228 um), and the router enters the pin with a via
from M5 whose M4 end reaches the obstruction and the supply pins. The west
outer and east inner columns, whose pins lie between M5 tracks, had no
violation. The two other eastern columns have a track at a pin edge and no
violation either, so the rule that we drew is to keep the tracks clear of the
pins, not merely off their centres.

The fix in ``flow/macros.tcl`` shifts each column by less than one track
(48 nm) so that its pins lie midway between two M5 tracks, found from the
track grid. Columns move toward the core, and abutting columns keep a gap of
8 nm.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - detailed route
   * - overflow (tracks)
     - 1
     -
   * - violations
     -
     - 2,014
   * - setup WNS at SS (ps)
     - +26.4
     - not extracted
