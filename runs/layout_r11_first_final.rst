First clean route and GDS
=========================

With the west channel widened from 18 to 24 um, the pins of the middle column
beside the sensor got room, and the router closed::

  [INFO DRT-0199]   Number of violations = 0.

The flow then ran the final stage: fill, the final report and the GDS merge,
in which the SRAM and the sensor stay empty cells by ``GDS_ALLOW_EMPTY``. The
final DEF and netlist were written for sign-off. Global routing ended with 8
tracks of overflow after repair (tightest area at 98% of what detailed routing
can fill), which detailed routing absorbed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS at SS (ps)
     - +38.5 / 0
   * - hold WNS at SS / FF (ps)
     - +28.6 / +8.7
   * - router violations
     - 0
   * - cells (no fill or taps), cell area
     - 61,330, 9,160 um2
   * - SLVT share
     - 3.1%
   * - flop / axi_clk flop / SRAM pin / sensor insertion (ps)
     - 310.4 / 295.1 / 238.8 / 254.2
   * - skew of clk / axi_clk, SRAM inner 50 ps included (ps)
     - 56.2 / 5.0
   * - sensor alert to port (ps)
     - 34.8
   * - static drop of VDD / VSS in the flow's own analysis
     - 12.7 / 13.9 mV (2.0 / 2.2% of 0.63 V)

Timing is our stage report on the final database, extracted with the
platform's rules, one corner at a time. Insertion, skew, alert delay, SLVT
share, keep-outs and utilization are the project's checks on the final DEF.
They passed except the sensor supply check::

  miss: 3 VDD or VSS shapes on M5 to M8 cross the sensor: {VDD M5 (24.000 2.407) (24.120 122.333)} {VDD M5 (18.600 2.407) (18.720 122.333)} {VSS M5 (18.792 2.137) (18.912 122.063)}

The core grid's M5 straps ran through the sensor, because its own grid starts
at M8 and its obstructions end at M4. ``flow/supply_pins.tcl`` now cuts VDD
and VSS straps on M5 to M8 back to the sensor's halo, keeping the sensor's own
straps and via stacks inside it.

The flow's drop analysis feeds every M9 strap and uses its own power estimate,
so its 2.2% on VSS is only a warning against the 2% limit. Sign-off's ir check
with the SRAM and sensor powers is the measure, and was not run here.
