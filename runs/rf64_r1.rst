Derivative on 64-word register files, run 1
===========================================

Run 1 is the first layout of the derivative's plan (section Derivative on
64-word register files (release 1.7) of the specification): the netlist of
``eco/rf64/rtl.patch`` and ``words.patch`` at commit 6b70549 (the BTB tag
then took ``B[7]`` in bit 0), the outline of 391 rows by 3,176 sites
(175.824 x 109.890 um, 64.89% at the floorplan), the SRAM rows 6.48 um
apart, the east channel at 22 um and the first version of the post-tree
hook that gives each SRAM gate pair a buffer of its own. It ran from the
floorplan to the final database in about 2.5 minutes on 8 threads, and was
judged at global route and on the routed database. No sign-off run was
made on it.

Floorplan and placement
-----------------------

At 18 um for the east channel, the spares hook stopped at detailed
placement (``FLW-0963``: group g12 at 139.56, 17.16 um found no free sites):
the point lay 9 um deep in the east double column, beyond the hook's
10.8 um search. The east channel was widened to 22 um. Hard placement
blockages in the row gaps then failed the placement check (34 end cells of
the rows lie under them), so the blockages are soft. The floorplan check
passed every rule (64.9% at the floorplan, 17 ``fakeregfile_64x64``, sensor
reader 2.1 um away, 16 chains over 11,044 flops).

Global route
------------

An exploratory global route with the compact grade's post-tree hook, before
the derivative's hook, left 42 tracks of overflow with setup at +0.1 ps on
``flush_valid`` into ``u_lookup_select.history[31]`` (three hold buffers on
the path). Run 1 itself left 33 tracks::

  M2              334363        102777           30.74%             1 /  0 /  7
  M3              523367        226359           43.25%             0 /  1 /  2
  M4              397415        189174           47.60%             1 /  0 /  4
  M6              301475        144150           47.81%             1 /  0 / 20
  [INFO GRT-9011] Tightest area (80.9, 35.3) (83.2, 37.6) um: 101% of what detailed routing can fill;
    0.0% of the die is above 100%.

Release 1.6 left 62 tracks, all on M6 over the double columns. In run 1 no
overflow lies over an SRAM column: it is horizontal, one track at a time, in
the middle of the core east of the west inner column (x = 70 to 85 um,
y = 35 to 60 um), where the placer had spread the cells of the lookup and
tag-compare paths (the dark band in the layout picture at global route).
With at most one track on any edge it was left to the detailed router, which
ended with no violation.

Results
-------

=====================================  ===================  ===================
figure (flow's own estimate, SS)       release 1.6 (r4)     run 1
=====================================  ===================  ===================
setup worst slack                      +37.7 ps at GRT      +91.2 ps routed
hold worst slack (SS)                  +36.0 ps at GRT      +26.9 ps routed
global route overflow                  62 (M6)              33 (20 on M6)
detailed route violations              0                    0
flops' spread at the tree step         79.0 ps              40.7 ps
placed cells                           54,037               52,996
=====================================  ===================  ===================

The flops' spread at the tree step is the hook's own figure (11,044 clk
flops, 254.8 to 295.5 ps, then still counting the 87 AXI flops behind the
divider). Routed with the flow's SPEF the flops spread 38.8 ps (248.8 to
287.6 ps), against 74.2 ps in release 1.6; the tree step's estimate before
the gates were hung was 34.8 ps, so the two differ by 4 ps.

Misses
------

* The spares plan check failed: 24 groups (0.91%), 221 cells more than
  25 um from a whole group, the farthest 32.39 um (``output627`` at the
  north-east corner). The core is 171.5 um wide, so release 1.2's grid has
  four columns where release 1.6 had five, and nothing serves the east edge.
  Fix for run 2: a fifth grid column 6 um inside the core's east edge
  (``flow/rf64/spares.tcl``).
* The review of the plan, which ran after this layout, found that ``B[7]``
  folded into BTB tag bit 0 cancels ``B[8]`` there (row R-1). Run 2 takes
  the netlist with ``B[7]`` in bit 12.
* The hook's load budget was not kept when a feed was restored
  (``clknet_leaf_19_clk`` took three buffer inputs); fixed for run 2.

Not run: sign-off, the own timing and clock checks, the fast corner.
