Final database: scan order, scan ports, pins and SRAM supply
============================================================

The clock tree stage ran again with the reset hold lines and the new macro
clock hook-up, and the flow reached the GDS with no router violation and 1
track of overflow after repair at global route. Sign-off's slack, electrical
and clocks checks pass on the final DEF, shift mode included::

  pass hold/shift/SS  0.02161 ns (at least 0), s_axi_wstrb[3] to u_axi.w_top_strobe$_DFFE_PP_/D
  pass hold/shift/FF  0.003562 ns (at least 0), s_axi_wstrb[3] to u_axi.w_top_strobe$_DFFE_PP_/D
  pass port_buffers   0 ports meet logic with no buffer or pad between
  pass slew/func/TT   27.709 ps (at most 60)

The SRAM clock pins see 36.5 ps of slew at TT and 50.4 ps at SS with the
extracted parasitics (36.2 and 49.9 ps in run 13). The 68 ps of run 13 was
the clock tree stage's estimate at SS, not the routed figure. The pins now
hang behind BUFx12f, whose estimate at that stage is 49 ps.

The west control bus pins stand on M6 from 20.0 to 100.3 um along the west
edge, every 0.704 um, with ``droop_alert`` at 60.2 um beside the sensor's
alert pin. The flow's own drop analysis at SS gives VDD 1.07% and VSS 1.29%;
the SRAM pins had been the worst nodes, at 2.0 and 2.2%.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 17
   * - sign-off setup, func at SS / TT / FF (ps)
     - +46.6 / +93.5 / +100.5
     - +72.0 / +98.1 / +104.0
   * - sign-off hold, func at SS / TT / FF (ps)
     - +27.6 / +19.5 / +10.2
     - +36.3 / +23.5 / +11.2
   * - sign-off hold, shift at SS / TT / FF (ps)
     - -69.2 / -54.5 / -46.7
     - +21.6 / +9.1 / +3.6
   * - ports without a buffer
     - 13
     - 0
   * - router violations
     - 3
     - 0
   * - cells (no fill or taps), cell area
     - 60,987, 9,117 um2
     - 53,450, 8,502 um2
   * - hold buffers (all / in front of a scan input)
     - 9,311 / 6,656
     - 1,641 / 331
   * - lockup latches, chains holding axi_clk flops
     - 7, 7
     - 1, 1
   * - SLVT share
     - 5.4%
     - 11.4%
   * - clk skew, SRAM inner 50 ps included (ps)
     - 35.1
     - 54.5
   * - flop / axi_clk flop / SRAM pin / sensor insertion (ps)
     - 272.4 / 262.0 / 210.7 / 247.9
     - 294.7 / 271.4 / 247.2 / 251.1
   * - sensor alert to port (ps)
     - 41.7
     - 38.2
   * - static drop VDD / VSS at SS, flow analysis
     - 2.01 / 2.21%
     - 1.07 / 1.29%

Our stage report gives setup +78.3 ps and hold +29.1 / +7.0 ps at SS / FF
with the flow's extraction. The project's target checks all pass. The scan
shift simulation passes on the placed database (16 chains of 697 and 698
flops, one lockup latch). On the final netlist its chain tracer stops at
clock inverters (``CKINVDCx16``, ``CKINVDCx20``) that repair put into two
chains as buffers, which it does not count as inverters, so that run did
not complete.

Sign-off's grid, routing, power, ir and drc checks then ran on this database.
Routing and the grid are clean, and the static drop at 124.8 mW (TT, with
2 mW a macro) is well inside the 2% limit::

  pass drop/VDD      0.60357 % (at most 2), 4.22 mV at rebuffer946 (53.838, 76.41)
  pass drop/VDD_SNS  0.10171 % (at most 2), 0.712 mV at u_droop_sensor (20.556, 61.16)
  pass drop/VSS      0.79143 % (at most 2), 5.54 mV at clkbuf_macro_3 (184.788, 109.62)
  fail rule/M6.W.2: 1 of 'Max. vertical width of M6 : 640nm' at (20.56, 57.16) in bpu

The one drc marker is the first via stack from the sensor's VDD_SNS M8 strap
down to its M5 pin: the stack's M6 pad is as tall as the 1.0 um strap. It
dates from run 12. The deck checks 52 of the die's 260 windows, drawn at
random, and the whole run on run 13 had not drawn the sensor's. Run 18 makes
the sensor's M8 straps 0.6 um wide.
