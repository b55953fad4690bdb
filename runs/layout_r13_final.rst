Final database with the sensor's ground on M9
=============================================

With the core straps cut over the sensor and its VSS bridged to the core on
M9, the flow ran from the floorplan to the GDS. The project's checks all pass
on the final DEF, the sensor supply check among them::

  FIGURE core_straps_over_sensor 0
  FIGURE vdd_sns_other_pins 0
  FIGURE vdd_sns_m9_pins 2

Detailed routing left the same 3 markers as run 12, one M5 end-of-line spot
between nets ``_11722_`` and ``_11723_`` at (34.56, 50.96) um, at the pin
edge of the west middle column. The router reported that it could not close
it in 20 rounds.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS at SS, flow extraction (ps)
     - +34.1 / 0
   * - hold WNS at SS / FF, flow extraction (ps)
     - +26.8 / +10.9
   * - sign-off setup slack, func at SS / TT / FF (ps)
     - +46.6 / +93.5 / +100.5
   * - sign-off hold slack, func at SS / TT / FF (ps)
     - +27.6 / +19.5 / +10.2
   * - sign-off hold slack, shift at SS / TT / FF (ps)
     - -69.2 / -54.5 / -46.7 (12 endpoints)
   * - router violations
     - 3
   * - overflow after repair at global route (tracks)
     - 1
   * - cells (no fill or taps), cell area
     - 60,987, 9,117 um2
   * - SLVT share
     - 5.4%
   * - flop / axi_clk flop / SRAM pin / sensor insertion (ps)
     - 272.4 / 262.0 / 210.7 / 247.9
   * - skew of clk / axi_clk, SRAM inner 50 ps included (ps)
     - 35.1 / 4.9
   * - sensor alert to port (ps)
     - 41.7

Sign-off's slack and electrical checks ran on the final DEF. Two items
failed::

  fail hold/shift/SS: -0.069212 ns (at least 0), scan_in[4] to u_execute.e0_target[22]$_DFFE_PP_/SI; 12 of 35630 endpoints miss
  fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_in[10], scan_in[11], scan_in[12], scan_in[13], scan_in[14] and 8 more

Both come from the flow timing the functional SDC with ``scan_in``,
``scan_en`` and ``scan_mode`` held by case analysis: the chain inputs are
never timed, so hold repair skips the first flop of each chain, and port
buffering skips inputs under case analysis. The functional SDC offers
``SCAN_FREE=1`` for this. Setting it in the flow's configuration is the next
run; it was not made here.
