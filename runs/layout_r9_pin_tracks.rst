SRAM pins between M5 tracks
===========================

With every SRAM column shifted so that its pins lie midway between two M5
tracks, the same flow routed to 3 violations in the router's own rounds and
60 in its final check, in 2.8 minutes::

  [WARNING DRT-9910] 60 violations are left after 8 rounds; this layout does not close.
  [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move.

Of the 60, 51 are spacing between the M1 to M3 obstructions of columns that
stand back to back: the shift left them 8 nm apart where they had abutted.
The other 9 are three nets entering pins of the west middle column
(``u_sram_tage2_hi``, ``u_sram_base``, ``u_sram_tage2_lo``) that touch the
SRAMs' M4 supply pins. The shifted columns now keep at least 0.1 um apart.

After extraction, setup met at SS by 22.1 ps and hold by 12.8 ps, but hold at
FF failed by 4.1 ps (54.8 ps in total) on input ports such as ``exe_target``,
whose minimum delay of 0 counts from the mean clock arrival while their
capture flops are clocked 24 ps later. The same paths had 5 ps of margin at
global route. The hold margin of the repair is now 15 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - overflow after repair (tracks)
     - 1
     - 14
   * - router violations
     - 2,014
     - 60
   * - setup WNS at SS (ps)
     - +26.4 (global route)
     - +22.1 (extracted)
   * - hold WNS at SS / FF (ps)
     - +15.2 / +5.1 (global route)
     - +12.8 / -4.1 (extracted)
