Shift-mode hold on the AXI inputs
=================================

Layout r18 passed sign-off with shift-mode hold at FF of only +3.8 ps, while
functional hold at FF was +13.2 ps. Sign-off's slack check on the r18 DEF
gave the same worst shift path at FF and TT::

  pass hold/shift/FF: 0.003838 ns (at least 0), s_axi_wdata[0] to u_axi.w_low_byte[0]$_DFFE_PP_/D
  pass hold/shift/TT: 0.011546 ns (at least 0), s_axi_wdata[0] to u_axi.w_low_byte[0]$_DFFE_PP_/D
  pass hold/func/FF:  0.013245 ns (at least 0), u_id_table.gen_record[7].checkpoint_word[6]$_DFF_P_/QN to u_id_table.gen_record[7].checkpoint_word[8]$_DFF_P_/SI

The path is the port, its input buffer, one AO32x1 and one hold buffer, 49 ps
in all. Every one of the 36 shift-mode endpoints at FF below the functional
worst is an ``s_axi_*`` input into a ``u_axi`` flop. No scan link, lockup
latch or reset bypass is among them.

Cause
-----

The functional SDC times the AXI inputs from the mean arrival of
``axi_clk``. The shift SDC has no ``axi_clk``, because the divider gate is
held open, and times them from the mean arrival of ``clk``. At FF that
reference is 133.8 ps, while the AXI flops behind the divider gate are
clocked at 165.8 ps, 32 ps later. Hold repair runs on the functional SDC, so
it stopped at its 15 ps margin against ``axi_clk`` and left 27 to 47 ps less
in shift mode. The shift SDC is right to time these inputs on ``clk``, since
the tester drives every port on the shift clock, so no constraint file
changed.

Fix
---

After the tree, the post-CTS hook adds a second minimum input delay of zero
from the mean arrival of ``clk`` to every AXI input, with ``-add_delay``,
beside the existing reset lines. There is no maximum from ``clk``, so setup
is still timed against ``axi_clk`` only. The lines reach the SDCs of the tree,
global route and final stages, so repair at global route also covers both
references. ``HOLD_SLACK_MARGIN`` stays at 15.

The flow ran again from the netlist of r18 into a separate folder, with only
the hook changed. Its placement was byte for byte that of r18. The flow's
stage report with the shift SDC at FF moved from +6.5 to +15.0 ps at the tree
and from +6.3 to +15.0 ps at global route.

.. list-table::
   :header-rows: 1

   * - figure (sign-off slack check)
     - r18
     - r19
   * - setup, func SS / TT / FF (ps)
     - +77.4 / +98.3 / +104.1
     - +83.5 / +102.2 / +106.4
   * - hold, func SS / TT / FF (ps)
     - +28.0 / +25.6 / +13.2
     - +30.2 / +23.2 / +13.0
   * - hold, shift SS / TT / FF (ps)
     - +28.0 / +11.5 / +3.8
     - +30.2 / +23.2 / +13.0
   * - worst AXI input hold, shift FF / setup, func SS (ps)
     - +3.8 / +1,059
     - +22.7 / +995
   * - hold buffers, all / on AXI input paths
     - 1,485 / 54
     - 1,565 / 107
   * - cells, cell area
     - 53,400, 8,534.2 um2
     - 53,411, 8,524.5 um2
   * - SLVT share
     - 10.7%
     - 11.1%

After the change the worst shift path at FF is the functional one, a scan
link inside ``u_id_table.gen_record[7]``, so both modes end at +13.0 ps. The
setup gain of 6 ps at SS comes from rerunning the stages after the tree, not
from the change.

Sign-off's slack, electrical and clocks checks were run on the r19 DEF. The
rest of sign-off, the project's own target checks, the scan shift simulation
and the views were not run on it. The run used the r18 netlist and outline,
so it holds neither the flush change nor the frozen outline.
