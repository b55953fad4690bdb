Final database with narrower sensor straps
==========================================

Run 17's one drc marker came from the sensor's 1.0 um VDD_SNS M8 strap,
whose via stack down to the sensor pin left an M6 pad 1.0 um tall, over the
0.64 um that M6 allows (M6.W.2). The sensor's M8 straps are now 0.6 um wide,
and the generated stack has an M6 pad of 0.436 by 0.6 um. The flow ran again
from the floorplan and reached the GDS with no router violation.

Sign-off's slack, electrical, clocks, grid, routing, power, ir and drc checks
all pass on the final DEF and GDS, apart from the rows of signoff/pending
that no longer hold::

  pass hold/shift/FF  0.003838 ns (at least 0)
  pass drop/VDD       0.51229 % (at most 2), 3.59 mV at rebuffer3790 (32.373, 76.41)
  pass drop/VDD_SNS   0.15871 % (at most 2), 1.11 mV at u_droop_sensor (20.556, 61.16)
  pass drop/VSS       0.86214 % (at most 2), 6.04 mV at clkbuf_macro_3 (184.788, 109.62)
  pass deck           ran 258 rules

The deck again ran on 52 of the 260 windows, drawn at random, so a pass does
not show that the sensor's window was among them; the pad size above was read
from the DEF. The project's target checks, the floorplan check, the scan shift
simulation on the placed database and the equivalence of the placed netlist
all pass. The hand-off views were written from this database.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 18
   * - sign-off setup, func at SS / TT / FF (ps)
     - +46.6 / +93.5 / +100.5
     - +77.4 / +98.3 / +104.1
   * - sign-off hold, func at SS / TT / FF (ps)
     - +27.6 / +19.5 / +10.2
     - +28.0 / +25.6 / +13.2
   * - sign-off hold, shift at SS / TT / FF (ps)
     - -69.2 / -54.5 / -46.7
     - +28.0 / +11.5 / +3.8
   * - ports without a buffer
     - 13
     - 0
   * - router violations / drc markers judged
     - 3 / 0
     - 0 / 0
   * - sign-off static drop VDD / VSS / VDD_SNS
     - not run (net names refused)
     - 0.51 / 0.86 / 0.16%
   * - flow's drop at SS, VDD / VSS
     - 2.01 / 2.21%
     - 1.07 / 1.31%
   * - cells (no fill or taps), cell area
     - 60,987, 9,117 um2
     - 53,400, 8,534 um2
   * - hold buffers (all / in front of a scan input)
     - 9,311 / 6,656
     - 1,485 / 291
   * - SLVT share
     - 5.4%
     - 10.7%
   * - clk skew, SRAM inner 50 ps included (ps)
     - 35.1
     - 45.1
   * - flop / axi_clk flop / SRAM pin / sensor insertion (ps)
     - 272.4 / 262.0 / 210.7 / 247.9
     - 273.7 / 265.6 / 230.9 / 246.6
   * - sensor alert to port (ps)
     - 41.7
     - 38.0

Our stage report gives setup +82.1 ps and hold +29.9 / +11.1 ps at SS / FF
with the flow's extraction, and 2 tracks of overflow after repair at global
route. Not run on this database: the rest of sign-off (bench, gate-level
simulation, equivalence of the routed netlist, structure, crossings, lvs
and the others), and the scan shift simulation on the routed netlist, whose
chain tracer stops at the clock inverter cells that repair uses as buffers.
