Platform routing reserve at global route
========================================

Run 3 overflowed with 45% of M2 and 35% of M3 held back, more than the 25% on
every layer that the placer had judged by. We set 25% on M2 to M7 in the
router too and routed the same placement again.

.. list-table::
   :header-rows: 1

   * - figure
     - 45 / 35 / 20%
     - 25% on every layer
   * - overflow after the congestion passes (tracks)
     - 1508
     - 147
   * - overflow after repair (tracks, edges)
     - 179, 153
     - 62, 58
   * - setup WNS at SS (ps)
     - +20.0
     - +17.3
   * - hold WNS at SS / FF (ps)
     -
     - +21.2 / +4.9

The overflow stayed in the same place, (58, 63) um. The reserve alone does
not clear it, but the router and the placer now count the same capacity,
which the next runs build on.
