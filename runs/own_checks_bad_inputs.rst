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
   * - ``checks/handoff_lef.tcl``
     - the abstract with ``fetch_valid`` moved to the south edge; an abstract
       with full M9 blockage
     - ``miss: pin fetch_valid is on M5 at edge 'south', planned on M5 at
       north``; ``miss: the M9 blockage does not leave exactly the supply
       pins open``, exit 1
   * - ``checks/handoff_liberty.py``
     - the SS model without ``fetch_valid``'s setup arc; ``commit_valid``'s
       setup raised by 300 ps
     - ``miss: input fetch_valid has no setup_rising arc``; ``miss: commit
       and flush inputs need 203.7 ps more than the budget leaves``, exit 1
   * - ``checks/handoff_gds.py``
     - the GDS without one NAND2 instance and without the top cell's M9
       shapes
     - ``miss: NAND2x1_ASAP7_75t_L: 43 in the GDS, 44 in the DEF``; ``miss:
       DEF layer M9 (90/0) has no shapes in the GDS``, exit 1
   * - ``checks/handoff_timing.tcl``
     - the SS SPEF without one net; a SPEF path to a missing file
     - ``miss: no parasitics on the net of
       u_lookup_select.pred_id[0]$_DFF_P_/QN (2 loads)``; an error, exit 1
   * - ``make bench-assert``
     - a copy of the RTL with the ID table's assertion inverted; a copy whose
       ready ignores the 63-ID cap
     - 12 of 12 runs fail on the assertion alone (their own last line is
       ``BENCH PASS``); 4 runs fail, ``id_stall`` on both the ready compare and
       the assertion, exit 2

The clock tree check also failed on a real layout before it passed: the
routed DEF of 05:51 had 82.3 ps of skew against 80. A missing SPEF, and an
unrouted DEF with no SPEF, make the timing checks exit 1.

The first version of the GDS read-back looked for M9 anywhere under the top
cell and passed a GDS without its M9 wires, since the via cells hold M9 too.
It now looks for each routing layer in the top cell's own shapes. Sign-off's
own bench build was also seen to run the RTL's assertions: on a copy with the
ID table's assertion inverted, ``signoff run --only bench`` passed 0 of 12.
