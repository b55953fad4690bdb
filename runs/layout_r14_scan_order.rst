Scan chains by clock gate, scan ports free
==========================================

Run 13 had 9,311 hold buffers, 6,656 of them right in front of a scan input.
The chain links themselves were the cause, not the shift clock: the chains
ran along bands of the die, so 7,469 of the 10,663 links joined flops of two
different clock gates. Such a link sees the skew between two branches of the
tree (25 to 30 ps at FF), and a fast clock-to-output of 37 to 45 ps could not
cover it with the hold margin. For example, at FF::

  u_id_table.gen_record[38].checkpoint_word[30] CLK 128.8 ps, QN 166.2 ps
  u_id_table.gen_record[25].checkpoint_word[26] CLK 158.1 ps, three hold buffers

The stitching now walks the flops one clock gate at a time, nearest neighbour
within a gate, the gates in a serpentine over the die, and the ungated flops
in 16 um tiles. On run 13's placement that gives 140 gate changes along the
chains instead of 7,469, for 65 mm of chain wire instead of 24 mm. The 85
axi_clk flops now lead a single chain with one lockup latch, where they had
been spread over 7 chains. Nets of the stitch no longer take the name of an
instance (``scan_en_leaf_net_N``, ``scan_lockup_net_N``), which sign-off's
netlist reader had refused.

The same run exported ``SCAN_FREE=1``, put the west and east pins on M6,
and gave the SRAMs denser M5 and M7 supply straps. It ran from the floorplan
to the GDS while a whole sign-off run was reading run 13, because
``make -o 6_final.odb`` still remade the stages below the final one. The
sign-off run had copied its inputs and finished, but the two should not have
overlapped.

Two things did not take effect:

- The floorplan read ``1_synth.sdc``, which the flow had written from the SDC
  at synthesis time with the scan ports under case analysis. Only the stages
  from the clock tree on, which read the SDC afresh, saw the scan ports free.
  So the port buffering still skipped ``scan_in``. The layout make include
  now starts the flow from the synthesis results when its configuration
  changes.
- The west pins, now on M6, still sat in the two corners: the pins are
  placed by wire length after a placement that knows no pins, in which the
  control bus logic lay at the north. They are now placed by the pin script.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 14
   * - hold buffers (all / in front of a scan input)
     - 9,311 / 6,656
     - 1,334 / 294
   * - cells (no fill or taps)
     - 60,987
     - 53,003
   * - lockup latches
     - 7
     - 1
   * - setup WNS at SS, flow extraction (ps)
     - +34.1
     - +25.5
   * - hold WNS at SS / FF, flow extraction (ps)
     - +26.8 / +10.9
     - +27.3 / +12.3
   * - router violations
     - 3
     - 0
   * - static drop VDD / VSS at SS, flow analysis
     - 2.01 / 2.21%
     - 1.36 / 1.31%

No sign-off check ran on this database.
