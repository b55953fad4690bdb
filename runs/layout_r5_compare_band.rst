Density cap on the compare logic (rejected)
===========================================

We held a band 40 um wide east of the inner western column to 40% cell
density during global placement, to spread the multiplexers of run 3. The cap
has to be lifted before detailed placement, because the placement check
counts fixed tap cells under it as violations (DPL-0033 on the first try).

Global routing got worse: the cells pushed out of the band crowded its edges,
and the tightest area moved to (53.6, 5.7) um, south of the band::

  [INFO GRT-9038] Overflow: 1820 tracks on 1770 gcell edges
  [INFO GRT-9011] Tightest area (53.6, 5.7) (55.9, 8.0) um: 115% of what detailed routing can fill

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - density band
   * - overflow after repair (tracks, edges)
     - 179, 153
     - 597, 439

We dropped the band. The wiring of the record multiplexers needs room that
follows its nets, which the placer's own congestion estimate gives better than
a fixed box.
