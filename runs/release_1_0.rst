Release 1.0
===========

``make signoff`` ran on a clean clone of commit da2bf12, with an empty build
folder: synthesis, the layout to GDS, ``signoff run signoff/bpu.toml
--release``, then every own step of the project. The command ended::

  SIGNOFF PASS bpu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and the make target ended ``SIGNOFF STEPS PASSED``. The clone stood in a
folder without the locked limits beside it, so ``lock`` had nothing to
compare there. In the checkout that has them, ``signoff lock`` printed
``LOCK PASS`` and the run of ``signoff_r4_record`` passed ``lock``. Every
figure of the run equals the one recorded by ``signoff_r4_record``, and the
``record`` check passed all 17 of its items.

Exit criteria
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - criterion
     - line of the release run
   * - 1. sign-off passes on a clean rebuild to GDS
     - ``SIGNOFF PASS bpu: 28 passed; not applicable: lock, frozen, antenna,
       rebuilt, levels, faults``, with ``--release``
   * - 2. no main-table write from any uncommitted branch
     - ``run/test=workload: BENCH PASS``, after ``flushes 222 exes 736 ...
       writes 9353``. The bench fails any macro write, outside the
       initialisation pass, that is not the write set of a committed branch
       beat two cycles earlier, and matches every write against the model.
   * - 2. one prediction per cycle sustained
     - ``workload seed 1: 1124 of 1124 offered lookups accepted (100%)``,
       seed 2 1122 of 1122, seed 3 1104 of 1104, seed 4 1125 of 1125, with
       66, 47, 58 and 48 flushes; ``FIGURE lookup_rate_pct 100``; goal
       ``bench_lookup_rate_pct: 100 (at least 100)``
   * - 3. sensor alert delay at most 120 ps
     - ``FIGURE alert_delay_ps 38.2`` (``checks/alert_delay``), and
       ``output_setup/func/SS: 0.087329 ns``, ``u_droop_sensor/alert to
       droop_alert``
   * - 3. keep-outs: M1 to M4 blocked, no cell within 2 um, within 25 um of
       the tagged-table read path
     - ``FIGURE sensor_open_area_um2 0.0000``, ``FIGURE
       sensor_nearest_cell_um 2.004``, ``FIGURE sensor_ring_cells 0``,
       ``FIGURE sensor_compare_distance_um 3.85`` (``checks/sensor_keepout``)
   * - 3. IR drop of the sensor's own supply
     - ``drop/VDD_SNS: 0.15871 % (at most 2), 1.11 mV at u_droop_sensor``;
       ``FIGURE vdd_sns_other_pins 0``, ``FIGURE vdd_sns_m9_pins 2``
       (``checks/sensor_supply``)

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - line of the release run
   * - setup at SS with 5% OCV
     - ``setup/func/SS: 0.024781 ns (at least 0), flush_valid to
       u_lookup_select.history[60]$_DFFE_PP_/D``
   * - hold at SS and FF, both modes
     - ``hold/func/SS: 0.039728 ns``, ``hold/func/FF: 0.013723 ns``,
       ``hold/shift/SS: 0.039728 ns``, ``hold/shift/FF: 0.013723 ns``
   * - SLVT at most 25%
     - ``FIGURE slvt_share_pct 12.83``
   * - clock insertion and skew
     - ``FIGURE clk_insertion_max_ps 278.4``, ``FIGURE
       axi_flop_insertion_max_ps 251.6``, ``FIGURE sram_insertion_max_ps
       210.7`` (estimate), ``FIGURE clk_skew_ps 50.5``, ``FIGURE
       axi_clk_skew_ps 2.1``
   * - static IR drop at most 2% on each rail
     - ``drop/VDD: 0.50114 %``, ``drop/VSS: 0.89943 %``, ``drop/VDD_SNS:
       0.15871 %``
   * - outline and utilization
     - ``die_area_um2: 24748 (at most 24800)``, ``FIGURE
       floorplan_utilization_pct 53.96``, ``FIGURE outline_aspect 1.5974``
   * - four-state check
     - ``XCHECK PASS`` (400 cycles, no control output unknown after reset)
   * - scan shift simulation of the routed netlist
     - ``CHAINS flops 11164 on chains 11164 chains 16 lengths 697 to 698
       lockup latches 1``, 16 chains with 0 mismatches, ``BENCH PASS``
   * - bench with the RTL's assertions
     - ``bench-assert: 12 passed, 0 failed``
   * - hand-off views and their read-back
     - ``PASS`` for the LEF abstract, the GDS against the DEF, the timer with
       each corner's SPEF and each corner's Liberty model
   * - coverage and mutants
     - ``lines: 100 %``, ``branches: 100 %``, ``all: 100 %, 30 of 30
       caught``, ``control: 100 %, 20 of 20 caught``

Hand-off views read back
------------------------

``make signoff`` built the views from the routed database of the run into
``build/handoff/`` and read each one back once. From the records::

  outline: 198.828 x 124.470 um (1.597 to 1), class BLOCK; routed DEF 198.828 x 124.470 um
  signal pins: 608 of 608 in the DEF, north 176, south 283, west 115, east 34
  VDD: POWER, 27 shapes on M9, 1.6 um wide, 0 over the sensor
  VSS: GROUND, 28 shapes on M9, 1.6 um wide, 1 over the sensor
  VDD_SNS: POWER, 2 shapes on M9, 1.6 um wide, 2 over the sensor
  blocked over the whole die: M1 M2 M3 M4 M5 M6 M7 M8
  M9: 62.3% blocked, 0.000 um2 of blockage over supply pins, 0.000 um2 neither
  cells: 127680 placed of 127680 in the DEF, 31 other cells (vias) in the top
  empty cells (outlines to be merged): droop_sensor fakeregfile_128x64
  DEF layers in the GDS: M1 to M9 and V1 to V8, each with shapes in the top cell
  netlist: 127680 instances, 608 ports, 55897 nets
  unannotated drivers: 224 without a load, 0 with loads
  worst setup path at ss: flush_valid to u_lookup_select.history[60]$_DFFE_PP_/D, slack 18.8 ps
  port arcs that rest on the SRAM view (estimates): 0
  ss: commit and flush input 179, setup 230.9 ps, hold 141.2 ps, margin 14.3 ps, hold margin 97.8 ps
  ss: droop_alert ... leaves at most 115.5 ps from the sensor pin
  ff: AXI4-Lite input 71, hold margin 47.9 ps

Each read-back checks every port of every interface against its budget at
SS, TT and FF, and each printed ``PASS``. The timer's worst setup at SS on
the views (18.8 ps) is 6 ps below sign-off's on the same netlist, since
sign-off extracts its own parasitics and the hand-off SPEF comes from the
flow's extraction.

What the run did not cover
--------------------------

- The DRC deck ran its 258 rules on 52 of the die's 260 windows, drawn at
  random (``the deck ran on 52 of the die's 260 windows; --seed draws
  others``).
- Paths through the SRAMs are timed on their typical-only view and are
  estimates, as are the SRAM pin arrival and the power figure.
- The fetch and retire obligations of the interface (a flush seen in its
  own cycle, no late resolution above ``flush_slot``) are kept by the bench
  and cannot be checked at the block's ports.
