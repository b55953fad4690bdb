Release 1.6.1, run 1
====================

Release 1.6.1 is the compact grade's RTL with three repairs (shadow order
within one ID, the barrier's hold on an ignored request, the assertions after
a scan shift). Synthesis gives 44,888 cells and 11,176 registers (release 1.6:
44,747 and 11,176); the repaired shadow replacement adds the slot compares.
The netlist was laid out by the compact grade's flow and settings unchanged
(``make r161-final``). Global routing left 107 tracks of M6 overflow over the
double SRAM columns (release 1.6: 62), and the detailed router ended with no
violation. The floorplan check, the spares plan check (28 groups, 24.03 um)
and the proofs of the synthesized and placed netlists passed.

Setup
-----

``signoff run signoff/bpu_1_6_1.toml --only slack,electrical`` on the routed
database failed::

  fail setup/func/SS: -0.003568 ns (at least 0), commit_valid to u_commit.stage_target[41]$_DFFE_PP_/D; 2 of 24379 endpoints miss, by 0.005227 ns in all

The path is a commit port into ``u_commit``'s stage registers. Hold repair had
put seven buffers (230 ps at SS) on the register's D pin behind the enable
mux, where the port's late ``commit_valid`` and the early ``commit_target``
meet, and the register sits on a short branch of the tree (258 ps against
303 ps at the port's reference). In release 1.6 the same class of path had
27 ps to spare; the new netlist placed differently.

The fix is a stage on a copy of the routed database
(``flow/r161/timing_eco.tcl``, flow variant ``r161-eco``). It times the
database with the functional SDC read afresh, extracted wires and 5% OCV, and
lets repair change only the threshold flavour of cells, with the same
footprint and no moves, so every wire stays. Its first version swapped 17
cells, and sign-off passed (setup +6.4 ps, hold +12.8 ps).

Clock skew
----------

The own clock check on that database failed::

  clk      11124 sinks, 231.3 ps at u_sram_btb1_hi.u_macro/rclk to 324.1 ps at u_lookup_compare.compare_tage_tag[4]$_DFFE_PP_/CLK
  miss: clk skew 92.7 ps over 80 ps

Three gate pairs, ``btb0_hi``, ``btb1_hi`` and ``btb3_hi``, hang straight on
the level-2 tree net ``clknet_2_2__f_clk``. At the tree step they were 7 to 9
ps before their target of 221.4 ps, inside the 10 ps band of the tree hook,
so they got no buffer of their own, but routed they arrive 31 ps earlier
(181.3 to 184.4 ps). Every other early pair already had a buffer from the
hook.

The ECO stage now first gives each pair that hangs on no buffer of its own
and arrives more than 30 ps before the flops' mean less 50 ps a BUFx4f beside
its gates, fed from the same net, as the tree hook does. The three buffers
are placed on free sites with every other cell locked, and the four touched
nets are routed again (no router violation). The pins moved to 208.6 to 220.1
ps by the stage's extraction. The later SRAM clocks cost the paths out of
the BTB macros time, so the threshold swaps that follow changed 76 cells to
reach +5.7 ps in the stage's own timing.

Alert bound of the Liberty model
--------------------------------

With the pairs buffered, sign-off and the own checks passed (setup +13.1 ps,
skew 76.8 ps), but the read-back of the views failed on the SS Liberty
model::

  droop_alert: 392.5 ps from clk; less 175.2 ps of earliest insertion and 39.2 ps of sensor clock to alert leaves at most 178.1 ps from the sensor pin
  miss: the alert may take 178.1 ps from the sensor pin, over 120 ps

The sensor's clock pin hangs behind its own buffer, which the tree step fed
from a deep branch (``clknet_5_8__f_clk``, seven buffers from the port) at an
estimated 273 ps; routed it came at 316.7 ps (release 1.6: 273.5 ps). The
own alert check, from the sensor pin to the port, gave 32.2 ps.

The ECO stage now also feeds the sensor's buffer from the tree net within
120 um whose arrival, plus 0.3 ps a micron, brings the pin nearest the SRAM
pins' due time (the flops' mean less 50 ps): ``clknet_leaf_25_clk``, which
took the pin from 333.2 to 259.0 ps by the stage's extraction. That left the
alert's edge detector and sticky bit (``u_axi.alert_prev``,
``u_axi.alert_seen``) 9.7 ps short of hold at FF, so hold repair, limited to
cells of the same footprint and run on the free sites, added five buffers,
which are placed and routed as the clock buffers are. The stage's
extraction then gave hold +13.8 ps and, after the swaps, setup +5.7 ps; the
own clock check on its own extraction gave 66.6 ps of skew with the sensor
at 239.0 ps, and the alert 30.9 ps.

Results
-------

``signoff run signoff/bpu_1_6_1.toml --record`` ended::

  SIGNOFF PASS bpu_1_6_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.6.1 beside release 1.6
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - routed, before the ECO
     - after the ECO
     - release 1.6
   * - setup slack, SS / TT / FF (sign-off)
     - -3.6 ps at SS
     - +11.5 / +92.8 / +99.4 ps
     - +27.1 / +106.9 / +109.5 ps
   * - hold slack, SS / TT / FF (sign-off)
     - +12.8 ps at FF
     - +34.5 / +22.4 / +12.8 ps
     - +30.3 / +22.5 / +14.4 ps
   * - ``clk`` skew, own check; sign-off's figure
     - 92.7 ps (swaps only)
     - 68.1 ps; 55.0 ps
     - 74.3 ps; 67.0 ps
   * - insertion at flops / SRAM pins / sensor, SS
     - 324.1 / 233.1 / 316.7 ps (swaps only)
     - 314.5 / 233.1 / 246.4 ps
     - 318.9 / 217.6 / 273.5 ps
   * - alert from the sensor pin, own check; bound of the SS model
     - 32.2 ps; 178.1 ps (pair buffers)
     - 31.5 ps; 105.5 ps
     - 24.8 ps; 117.0 ps
   * - cells placed, cell area
     - 55,315, 8,695.2 um2
     - 55,323, 8,695.7 um2
     - 54,037, 8,610.1 um2
   * - power at TT; SLVT share
     - 71.866 mW (swaps only)
     - 71.873 mW; 14.41%
     - 71.881 mW; 13.42%
   * - wire (sign-off)
     - 553,816 um (swaps only)
     - 553,878 um
     - 518,612 um

The ECO's own timing differs from sign-off's by a few picoseconds (the
routed block before the ECO: -4.9 ps against -3.6 ps), so its 5 ps setup
margin left 11.5 ps at sign-off. The wire is 6.8% longer than release 1.6's
on every layer for a netlist 0.3% larger; the cause was not traced.

On the release database the own checks passed: the targets (skew 68.1 ps,
alert 31.5 ps, SLVT share 14.41%, floorplan utilization 65.37%), the SRAM
clock pairs (2.1 and 1.5 ps apart), the spares plan (29 groups, 24.03 um),
the scan shift through the 16 chains, the bench with the RTL's assertions
(12 of 12), the read-back of the views (the SS model's alert bound 105.5
ps) and the gate-level regression (60 of 60, ``tools/regress/gates_1_6_1.txt``).

The DRC draws are in ``drc_windows_1_6_1.rst``: with the record run they
reach 186 of the 188 windows that hold standard cells.
