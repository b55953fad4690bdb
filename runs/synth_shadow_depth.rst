Shadow buffer depth at the first synthesis
==========================================

The plan leaves ``SHADOW_DEPTH`` between 24 and 40 entries and asks for the
setting whose cell count comes nearest 50,000. We synthesized the full RTL at
the planned 32 entries and again at 40, with the same script, SS Liberty in
three flavours and the functional constraints.

.. list-table::
   :header-rows: 1

   * - ``SHADOW_DEPTH``
     - cells
     - registers
     - cell area (um2)
     - RVT / LVT / SLVT
     - estimated slack (ps)
   * - 32
     - 39,925
     - 10,672
     - 11,083
     - 83.5 / 13.3 / 3.2 %
     - +3
   * - 40
     - 45,080
     - 11,164
     - 11,701
     - 89.4 / 5.7 / 4.9 %
     - +2

Each entry costs about 640 cells, not the 200 of the plan. Most of it is the
table of pairwise age bits that the replacement search reads (496 pairs at
32 entries, 780 at 40) and the per-table search of the lookup. Even at 40 the
synthesized count stays under 50,000, so we set 40, the top of the accepted
range. Clock tree, scan enable tree and hold repair add to this count in the
layout.

The per-ID records keep only the fields that are read back: 63 checkpoint bits
and the 19 metadata bits that the execute stage needs. The plan's estimate of
8,200 record flops assumed the whole 64-bit metadata copy; ours holds 5,300.

Estimated slack is the synthesis tool's layout estimate at 1.176 ns, before
placement. The slowest estimated path at 40 entries is the shadow buffer's
replacement stage (ID pointer to the retired flags).
