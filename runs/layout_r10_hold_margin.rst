Hold margin of 15 ps and spaced SRAM columns
============================================

We raised the hold margin of the repair from 5 to 15 ps and kept the shifted
SRAM columns 0.1 um apart. The flow then ran from the floorplan to the final
stage, which stopped in the final report because extraction refuses a layout
with shorts::

  [ERROR RCX-0577] 3 faults of the layout; no parasitics are kept.

Global routing ended with one track of overflow. Detailed routing left 20
violations after 7 rounds, all on M4 or V5 at the pins of the west middle
column (x = 28.58 um), which faces the sensor across the west channel: 9
metal spacing, 6 end-of-line spacing, 3 shorts to the SRAM's M4 supply pins,
one cut spacing and one end-of-line keep-out. Eleven of them lie at
y = 56 to 61 um, beside the sensor, whose halo takes 16 um of the 18 um
channel there. The obstruction spacing between columns is gone.

Timing of the routed database, extracted by our stage report despite the
three shorts, at each corner alone:

.. list-table::
   :header-rows: 1

   * - figure
     - run 9 (margin 5 ps)
     - run 10 (margin 15 ps)
   * - setup WNS at SS (ps)
     - +22.1
     - +40.1
   * - hold WNS at SS / FF (ps)
     - +12.8 / -4.1
     - +27.2 / +8.4
   * - hold buffers (tree and global route stages)
     - 5,017 and 1,248
     - 7,800 and 1,305
   * - cells
     - 57,610
     - 60,689
   * - router violations
     - 60
     - 20

The west channel is now 24 um wide, so that the pins beside the sensor keep
about 4 um of channel.
