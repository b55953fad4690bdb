DRC windows of the draws on release 1.2
=======================================

Release 1.2 has two layouts: the spares base (``signoff/bpu_spares.toml``)
and the metal ECO built on it (``signoff/bpu_metal.toml``). As on release 1.1,
sign-off's DRC deck runs on 52 of the die's 260 windows (a grid of 20 x 13
windows of 9.94 x 9.57 um), and ``--seed N`` draws another set.
``runs/drc_windows.py`` named the windows of every run below. Its output is
committed beside this note as ``drc_windows_1_2.txt``.

Target windows
--------------

We looked for two kinds of window. Both were found on the die grid that the
deck uses, with row 0 at the south edge.

- New cells. The spares base adds 580 spare cells in 29 groups. We took each
  cell's place from the spares edit list and its size from the cell LEF, and
  counted the cell in every window that its outline overlaps. This gives 44
  windows. 37 of them hold a cell origin. The other 7 (2,5 6,5 10,5 14,5 17,5
  18,4 18,11) hold only the parts of cells that cross a window edge.
- New and changed wires. The metal ECO lists its changed nets (239 lines
  naming 171 nets, because 68 nets are listed twice). We parsed the spares DEF
  and the metal DEF in the same way as the layer comparison script
  (``eco/compare_layers.py``). For each listed net, we took every shape on
  each layer that is in the metal DEF and not in the spares DEF. A wire
  counts with half its width around its centre line, a via with its
  enclosures, and a patch as its box. 170 nets have such shapes, and they lie
  in 46 windows. The shapes that the ECO removed lie in 33 windows, all of
  them among those 46. The two DEFs have the same cells and places.

Together these give 78 target windows, of which 12 hold both kinds::

  spare cells (44)  2,1 5,1 6,1 10,1 13,1 14,1 17,1 1,4 2,4 6,4 10,4 13,4 14,4
                    17,4 18,4 1,5 2,5 5,5 6,5 10,5 14,5 17,5 2,7 6,7 10,7 13,7
                    14,7 17,7 2,8 5,8 6,8 9,8 10,8 11,8 13,8 14,8 17,8 2,11
                    6,11 10,11 13,11 14,11 17,11 18,11
  wires only (34)   1,1 3,1 4,1 1,2 2,2 3,2 5,2 1,3 2,3 3,3 5,3 10,3 3,4 5,4
                    9,4 7,5 8,5 9,5 1,6 2,6 5,6 1,7 3,7 5,7 1,8 3,8 2,9 3,9
                    5,9 3,10 5,10 3,11 4,11 5,11

Draws
-----

Both whole runs passed (``SIGNOFF PASS bpu_spares`` and ``SIGNOFF PASS
bpu_metal``). Each drew the same 52 windows as on releases 1.0 and 1.1, and
those windows hold 19 of the targets.

We chose the first eight seeds on the metal layout from the windows that the
38 draws of release 1.1 reached (``drc_windows_1_1.txt``). Together they
cover every target that a draw on 1.1 reached. Seed 19 was started before
the wire targets were known, so the set has eight seeds where seven would
have been enough. Three targets (2,6 4,1 4,11) were never drawn on 1.1, so
we drew new seeds (23 to 36) on the metal layout to look for them for as long
as the time set aside for the draws allowed. On the spares base we drew six
of the first eight seeds (21, 101, 16, 116, 2 and 104). Together they cover
the 33 spare-cell windows that its whole run missed.

Every draw was ``signoff run CONFIG --only drc --seed N -j 4``, except seed
19, which ran with ``-j 2``. Each draw had its own output folder, and we ran
at most two draws at a time. Every draw passed with ``3 of 3 items passed``.
As in the whole runs, sign-off did not judge the markers that lie in rules
that stock blocks break too (44,824 to 49,432 markers a draw, in 13 or 14
rules).

.. list-table::
   :header-rows: 1

   * - Layout
     - Run
     - DRC verdict
     - Targets newly drawn
     - Targets drawn so far
     - Union of windows
   * - spares base
     - whole run
     - pass, 3 of 3
     - 19
     - 19
     - 52
   * - metal ECO
     - whole run
     - pass, 3 of 3
     - 0
     - 19
     - 52
   * - metal ECO
     - seed 19
     - pass, 3 of 3
     - 16
     - 35
     - 91
   * - metal ECO
     - seed 2
     - pass, 3 of 3
     - 7
     - 42
     - 117
   * - metal ECO
     - seed 21
     - pass, 3 of 3
     - 11
     - 53
     - 143
   * - metal ECO
     - seed 16
     - pass, 3 of 3
     - 7
     - 60
     - 166
   * - metal ECO
     - seed 116
     - pass, 3 of 3
     - 6
     - 66
     - 179
   * - metal ECO
     - seed 101
     - pass, 3 of 3
     - 5
     - 71
     - 190
   * - metal ECO
     - seed 104
     - pass, 3 of 3
     - 3
     - 74
     - 195
   * - metal ECO
     - seed 5
     - pass, 3 of 3
     - 1
     - 75
     - 198
   * - metal ECO
     - seeds 23 to 34 (12 draws)
     - pass, 3 of 3 each
     - 0
     - 75
     - 217
   * - metal ECO
     - seed 35
     - pass, 3 of 3
     - 1 (2,6)
     - 76
     - 220
   * - metal ECO
     - seed 36
     - pass, 3 of 3
     - 0
     - 76
     - 220
   * - spares base
     - seeds 21, 101, 16, 116, 2, 104
     - pass, 3 of 3 each
     - 0
     - 76
     - 220

The draw depends on the layout as well as the seed and the die, though only
slightly. Seven of the eight seeds from 1.1 drew the same windows on the
metal layout as on 1.1. Five of the six seeds on the spares base drew the
same windows as on the metal layout. Seed 21 differs in one window. It drew
7,8 on 1.1 and on the spares base, and 2,3 on the metal layout.

Union reached
-------------

The 30 runs together reach 220 of the 260 windows::

  grid 20 x 13, windows of 9.9414 x 9.5746 um, row 0 at the south edge
    12 .###################
    11 ####.##############.
    10 .##############..##.
     9 .###.##########..##.
     8 .###.###########.##.
     7 .###.##############.
     6 .###.##############.
     5 ####.###########.##.
     4 .###############.##.
     3 .###.###########.##.
     2 .###.###########.##.
     1 .###.###########.##.
     0 ####################

76 of the 78 target windows were drawn on the metal layout. All 44
spare-cell windows were also drawn on the spares base, by its whole run and
its six draws. The fourteen new seeds raised the union from 198 to 220
windows but reached only one target.

What is left
------------

Two target windows were never drawn, so the deck has not checked these ECO
shapes on release 1.2:

- 4,1 is 86% covered by ``u_sram_tage2_hi`` and ``u_sram_tage3_hi`` and
  holds no standard cell. Its changed shapes lie in the strip below the
  macros, at y = 10.1 to 10.5 um. They are M3 and M4 wires and two V3 vias of
  ``_12204_``, and M4 wires of ``_12140_`` and ``_29625_``.
- 4,11 is 65% covered by ``u_sram_tage2_lo`` and ``u_sram_tage3_lo`` and
  holds 29 logic cells. Its changed shapes lie at y = 111.8 to 112.3 um. They
  are M3 and M4 wires and two V3 vias of ``_21915_``, and an M4 wire of
  ``eco_base_only_trunk``.

The long M4 wires of these nets also run into the neighbouring windows of
columns 3 and 5, and those windows were drawn.

40 windows were never drawn on release 1.2. They hold no other target. 39 of
them are more than half covered by an SRAM macro (from the macros' places in
the metal DEF). They hold the macro outlines, the supply straps and the
wires above the macros. Most of them hold no standard cell.

- Column 0, west tables: 0,1 to 0,4 and 0,6 to 0,10.
- Column 4, the second tagged-table column: 4,1 to 4,3, 4,5 to 4,9 and 4,11
  (29 logic cells in 4,11).
- 15,9 and 15,10, 57% covered by ``u_sram_btb2_lo`` (57 and 80 logic cells).
- Column 16, the BTB: 16,1 to 16,5 and 16,8 to 16,10 (4 logic cells in 16,4
  and 15 in 16,5).
- Column 19, the east BTB column: 19,1 to 19,11 (5 logic cells in 19,11).

The last one is 0,12, the north-west corner of the die. It holds no macro,
23 logic cells and fill.

In 30 uniform draws, 0.3 windows would be left undrawn. Here 40 are left.
Fourteen further seeds reached a target only once, so more seeds will not
reliably reach 4,1 and 4,11.

Not done:

- no draw that names its windows, because the command does not offer one;
- seeds 37 to 40 were queued but not run, because the time for the draws ran
  out;
- no DRC of the two targets left or of the other 38 windows never drawn.
