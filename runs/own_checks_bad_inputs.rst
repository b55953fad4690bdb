The project's own checks on bad inputs
======================================

Each script that the project writes was run once on a deliberately bad copy
of its input, made in a scratch folder outside the repository, and failed as
it should. The lines below are what each printed.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - check
     - bad input
     - output
   * - ``checks/slvt_share``
     - DEF with every RVT and LVT cell renamed to SLVT
     - ``FIGURE slvt_share_pct 100.00``, ``miss: SLVT share 100.00% over 25.0%``, FAIL
   * - ``checks/clock_tree``
     - routed DEF with the sensor limit tightened to 250 ps
     - ``miss: sensor u_droop_sensor/clk at 278.6 ps, over 250 ps``, FAIL
   * - ``checks/alert_delay``
     - routed DEF with the limit tightened to 40 ps
     - ``miss: alert delay 45.1 ps over 40.0 ps``, FAIL
   * - ``checks/sensor_keepout``
     - a cell moved next to the sensor; a sensor view without its M3 blockage
     - ``miss: 1 cells within 2 um of the sensor: hold10101``; ``FIGURE sensor_open_area_um2 120.0000``, FAIL
   * - ``checks/sensor_supply``
     - a cell's VDD pin moved onto VDD_SNS
     - ``miss: 1 other pins on VDD_SNS: hold10101/VDD``, FAIL
   * - ``checks/utilization``
     - floorplan DEF with the die narrowed to 170 um
     - ``miss: outline aspect 1.3658 is not 1.6 within 1%``, FAIL
   * - ``tests/scan`` (chain trace)
     - netlist with the scan inputs of two flops in chains 3 and 9 swapped
     - ``CHAINS ERROR chain 3: scan_out[3] traces back to port scan_in[9]``, ``CHAINS FAIL 2 errors``
   * - ``tests/scan`` (simulation)
     - chain 5's length off by one
     - ``BENCH FAIL chain 5 cycle 709: scan_out 0, expected 1``, 135 mismatches
   * - ``tests/xcheck``
     - ``make xcheck XCHECK_ARGS=+skip_reset``
     - ``cycle 12: unknown control output: fetch_ready x commit_ready x ...``, exit 1
   * - ``flow/check_floorplan.tcl``
     - the floorplan database, before pins, chains and compare logic exist
     - 608 pins unplaced, 0 of 16 chains, FAIL

The clock tree check also failed on a real layout before it passed: the
routed DEF of 05:51 had 82.3 ps of skew against 80. A missing SPEF, and an
unrouted DEF with no SPEF, make the timing checks exit 1.
