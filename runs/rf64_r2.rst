Derivative on 64-word register files, run 2
===========================================

Run 2 is run 1 with three changes: the netlist with ``B[7]`` folded into
BTB tag bit 12 (review row R-1), the post-tree hook that keeps its load
budget when it restores a feed and counts the ``clk`` flops alone, and the
spares plan with an extra grid column and row near the east and north
edges. Synthesis of the changed RTL gave 42,090 cells and 11,575.3 um2 of
instances at the floorplan against 44,336 and 11,749.4 um2, so the first try
stopped at the floorplan (``FLW-1011``: 63.93% is not within a point of
65%). The outline was sized again for the new netlist: 388 rows by 3,152
sites, core 170.208 x 104.760 um, die 174.528 x 109.080 um (19,037.5 um2,
64.92%), and the pin plan was generated again for that die. Each try ran
from the floorplan to the final database in about 3 minutes on 8 threads.
No sign-off run was made on it.

The first try at this outline had four grid columns and three rows only,
since the fourth row (y = 107.07 um) falls outside the lower core, and the
spares plan check failed with 23 groups and cells 37.1 um from a group. The
extra row 6 um inside the north edge followed.

Results
-------

=====================================  ===================  ===================
figure (flow's own estimate, SS)       run 1                run 2
=====================================  ===================  ===================
die area                               19,321.3 um2         19,037.5 um2
setup worst slack, routed              +91.2 ps             +83.5 ps
hold worst slack (SS), routed          +26.9 ps             +32.9 ps
global route overflow                  33 (20 on M6)        2 (M6)
global route usage M2 to M7            40.1%                32.8%
detailed route violations              0                    0
flops' spread at the tree step         40.7 ps              24.5 ps
placed cells                           52,996               49,491
spares groups, worst distance          24, 32.39 um         28, 25.07 um
=====================================  ===================  ===================

Global route left two tracks of M6 overflow, both at x = 40 to 60 um near
the top of the west double column (``GRT-9011`` tightest area at
(79.8, 36.5) um, 99%), and the detailed router ended with no violation. The
flops' spread at the tree step is the hook's own figure over the 10,957
``clk`` flops (254.7 to 279.1 ps); before the SRAM gates were hung it was
37.9 ps in the first try at this outline. The floorplan check passed every
rule, and the placed netlist was proved equal to the derivative's RTL.

Misses
------

* The spares plan check fails by 0.07 um: one inverter at the south edge
  (``_73269_`` at 123.6, 2.2 um) lies 25.07 um from a whole group, since the
  group of the grid point at (139.56, 17.16) um falls in the east double
  column and is packed east of it. Open for the next run.
* No sign-off, no own timing, clock or IR check, and no fast corner were
  run on this database, and the derivative's bench is not yet in
  (``eco/rf64/model.patch`` and ``tb.patch``).
