Low-power grade: power groups and macro accesses for the plan
=============================================================

The plan of release 1.4 (design plan, Low-power grade) needs release 1.2's
sign-off power split into groups and the number of macro accesses in the
same window. Both come from the metal ECO's sign-off in the run
``release_1_3`` and from a scratch run of release 1.2's bench. The scratch
files stayed outside the repository under ``/tmp`` and are not committed. No
sign-off, layout or synthesis was run.

Power groups
------------

Sign-off's power folder of the metal ECO holds the instance table
(``power/instances.tsv``, internal, switching and leakage power of every
instance at TT), the script that wrote it and the activity that it read
(``activity/activity.tcl``). The report gives::

  power_mw 124.53706337093209
  internal_power_mw 83.77627502108078
  switching_power_mw 4.049790040897165
  leakage_power_mw 2.3109948503818574
  macro_power_mw 114.39844169181362

The three columns of the table sum to 90.137 mW, and ``power_mw`` less that
sum is 34.400 mW, the allowance of 17 x 2.0 mW and 0.4 mW. A scratch Python
script split the table into groups:

* clock tree: every buffer and inverter reached from the ``clk`` port
  through buffers, inverters and clock gates in the nets of the final DEF
  (1,098 cells, all ``clkbuf_*``: 552 BUFx12f, 343 BUFx8, 203 BUFx4f), with
  the gates' outputs followed too
* registers and their clock gates: every SDFH, DLL and ICG cell
* other logic: the remaining standard cells
* leakage: the leakage column of every standard cell
* macro clock pins: the toggle rate of each ``u_macro.rclk`` and
  ``u_macro.wclk`` in the annotation (1.70068e9 a second for all 34) times
  1.345 pJ, the rise and the fall energy of both pins in the macro's Liberty
* other macro pins and macro leakage: the macro and sensor rows less the
  line above

=========================================  ==========
group                                      mW
=========================================  ==========
macro clock pins                           77.7721
other macro pins and macro leakage         2.2263
macro and sensor allowance                 34.4000
clock tree                                 2.6786
registers and their clock gates            4.1398
other logic                                3.2005
leakage of the standard cells              0.1197
all                                        124.5370
=========================================  ==========

Of the 2.2263 mW, 2.1913 mW is the macros' Liberty leakage (128.9 uW each),
0.0281 mW the internal power of their other pins, 0.0069 mW switching on
their outputs, and 0.00003 mW the sensor.

Macro accesses
--------------

The macro model reports every read and write to ``bpu_tb_pkg``. A scratch
copy of ``build/metal/src`` got a counter there that counts the reports at
times after ``+count_from_ns`` and at or before ``+count_to_ns``, and a
``final`` block in the bench that prints the counts by macro. Sign-off runs
the workload with seed 1 at 1.176 ns (``activity/run.log.cmd``)::

  bench +verilator+seed+1 +test=workload +period_ns=1.176 +so_from_ns=182.28 +so_to_ns=1593.48

The project's simulator draws a different random stream for the same seed,
so its run had other traffic (6,128 cycles, 2,468 commits, 984 reads a
macro in the window) and was set aside. We built the scratch copy with the
open simulator and the options of sign-off's activity build
(``activity/build.log.cmd``, on 4 threads), with the RTL in place of the
routed netlist and sign-off's model of the clock gate cell, and ran it::

  bench +verilator+seed+1 +test=workload +period_ns=1.176 +count_from_ns=182.28 +count_to_ns=1593.48

It repeats sign-off's traffic line for line::

  FIGURE power_window_start_ns 182.280
  FIGURE power_window_end_ns 1593.480
  cycles 6133 lookups 4483 predictions 3643 dropped 835 discarded 1425 probes 0 commits 2781 branch commits 742
  flushes 223 exes 771 exe with squashing flush 10, one before 39, commit with flush 35, writes 18072
  BENCH PASS

The clock rises at 0.588 ns and every 1.176 ns after it, so both window
ends fall on falling edges and the window holds 1,200 rising edges.

=============  =======  =======
macro          reads    writes
=============  =======  =======
``tage1_lo``   1,004    30
``tage1_hi``   1,004    67
``tage2_lo``   1,004    9
``tage2_hi``   1,004    20
``tage3_lo``   1,004    4
``tage3_hi``   1,004    4
``tage4_lo``   1,004    1
``tage4_hi``   1,004    0
``base``       1,004    37
``btb0_lo``    1,004    29
``btb0_hi``    0        0
``btb1_lo``    1,004    2
``btb1_hi``    0        0
``btb2_lo``    1,004    1
``btb2_hi``    0        0
``btb3_lo``    1,004    0
``btb3_hi``    0        0
all            13,052   204
=============  =======  =======

The counts agree with sign-off's annotation. ``ren_in`` is high for
0.837083 of the window (1,004.5 cycles, with the half cycle after the last
rising edge, whose read falls outside), and ``wen_in`` of ``tage1_hi`` for 0.0558333, or 67
cycles. The ``hi`` halves of the BTB have ``ren_in`` and ``wen_in`` at 0
throughout.

Gated clock pins
----------------

The same counter was added to a scratch copy of release 1.4's sources
(``build/low-power/src``, RTL equal to release 1.2's with
``eco/low_power/rtl.patch``), with the rising and falling edges of each
wrapper's gated clocks counted in the window. The bench passes, its own
judge of the macro clock pins finds no fault, and the accesses are those of
the table::

  macro clock edges judged 104244, read pulses 55575, write pulses 18072, gated read edges 48669, gated write edges 86172
  EDGES base read 2008
  EDGES base write 74
  EDGES tage1_hi write 134
  BENCH PASS

Every read pin gives 2,008 edges and every write pin twice its write count,
so the gated pins draw 13,256 x 2 x 1.345 pJ / 1,411.2 ns = 25.268 mW.

Gate power and timing figures
-----------------------------

The timing tool read the TT Liberty of ICGx8DC_ASAP7_75t_L and a scratch
netlist of 34 such gates, with ``clk`` at 1.70068e9 toggles a second (20 ps
slew), each enable annotated with its port's ``ren_in`` or ``wen_in``
activity from sign-off, each output with the counted edges and 25.2 fF of
load::

  Clock  5.427584e-05 1.159898e-04 2.938563e-07 1.705595e-04

that is 0.054 mW internal, 0.116 mW switching and 0.3 uW leakage. A gate
with its enable low draws 0.49 uW, a read gate 12.1 uW.

The delays come from the Liberty tables, interpolated by a scratch script.
The timing tool gives the same fall delays (33.5 ps and 141.2 ps at SS with
20 ps of clock slew).

=========================================  ==========  ==========  ==========
cell and corner                            load        delay       slew
=========================================  ==========  ==========  ==========
ICGx8DC_ASAP7_75t_L, SS, clock slew 20 ps  30 fF       36.4 ps     47.4 ps
ICGx8DC_ASAP7_75t_L, SS, clock slew 40 ps  30 fF       39.4 ps     47.9 ps
ICGx8DC_ASAP7_75t_L, FF, clock slew 20 ps  30 fF       19.3 ps     22.4 ps
ICGx1_ASAP7_75t_R, SS, clock slew 20 ps    25 fF       179.3 ps    356.7 ps
BUFx12f_ASAP7_75t_L, SS, slew 30 ps        50 fF       43.8 ps     58.0 ps
=========================================  ==========  ==========  ==========

The ICGx8DC's ``ENA`` setup at SS is 87.1 ps and its hold -28.2 ps (30 ps
slews). The worst slacks at the macros' enables came from sign-off's
``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv``: setup +585.5 ps
on ``ren_in`` and +438.9 ps on ``wen_in`` (from ``u_sync_core.q``), hold at
FF +51.6 ps on ``ren_in`` and +19.5 ps on ``wen_in``.

Not checked
-----------

The 1.4 power figures are expectations from release 1.2's layout and
activity: the layout's own cells, the tree that reaches the gates and the
gates' enable timing are measured only after the layout. The bench of 1.4
ran only the workload test here, and not in the project's simulator.
