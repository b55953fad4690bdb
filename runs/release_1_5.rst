Release 1.5
===========

Release 1.5 is commit 5215ef5: the low-power grade's database signed off
with the corrected bench, beside releases 1.0 to 1.4. ``make signoff`` ran
once on a fresh clone of that commit, beside the locked limits, with its
build folder empty at the start and an empty HOME, in 176.8 minutes.
It rebuilt every release from RTL to GDS, signed each off (all but 1.0 with
``--release``) and ran the project's own steps on each database. The
sign-off lines were::

  SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_1_5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF STEPS PASSED

With ``--release`` the ``record`` check compared release 1.5's figures with
its rows in ``runs/signoff.csv``, written by its ``--record`` run on the
working build, and passed.

The own steps of release 1.5 all passed on the grade's database, with the
sign-off folder of its own configuration: the target checks (SLVT 11.81%,
insertion 306.1 ps at the flops and 229.2 ps at the SRAM pins, skew 61.3 ps,
alert 24.5 ps, keep-outs, the sensor supply, utilization 53.98%), the SRAM
clock check (largest difference 1.4 ps at SS and 1.8 ps at FF, at
``u_sram_tage1_hi``, against 10 ps), the bench with assertions on the
release's bench (12 of 12) and the seed regression (``total 1200 of 1200
runs pass``, ``REGRESS PASS``). Its sign-off passed the bench, coverage,
mutants and gate-level checks on the new bench, and every physical check on
the grade's database. The SRAM clock check also passed in release 1.4's
section, with the same figures. Release 1.0's placed-netlist proof, early
sign-off and floorplan check, which left CI, ran and passed, as did the
low-power grade's placed-netlist proof and early sign-off. The views of
release 1.2, the 950 MHz grade and the low-power grade were built and read
back.

The low-power grade's final DEF of the run equals the one in the working
build from which the figures of ``bpu_1_5``'s record run, ``sram_clocks``
and the README come, byte for byte. The GDS files differ only as the README
says (the writer stamps the time). The other releases' DEFs were not in the
working build on this machine, so they were not compared.

=======================================  ==============  ==============
figure                                   release 1.4     release 1.5
=======================================  ==============  ==============
power at TT, workload window (mW)        71.769          71.769
setup, SS (ps)                           +86.6           +86.6
hold, worst of both modes SS / FF (ps)   +18.5 / +9.3    +18.5 / +9.3
SRAM clock difference SS / FF (ps)       1.4 / 1.8       1.4 / 1.8
bench runs, seeds 1 to 50, both          1,184 of 1,200  1,200 of 1,200
simulators                               (released)
=======================================  ==============  ==============

The 1.4 column is the same database signed off with the released bench in
this run; its regression figure is from ``r15_regression``.

Items of release 1.5's sign-off report in the release run (from its
``report.json``)::

  pass  setup/func/SS: 0.086641 ns (at least 0), flush_valid to u_id_table.gen_record[27].u_clock_gate.u_icg/ENA
  pass  hold/func/SS: 0.018503 ns (at least 0), u_execute.write_block[3]$_DFFE_PP_/QN to u_shadow_btb.gen_entry[14].block_word[3]$_DFF_P_/D
  pass  hold/shift/FF: 0.009255 ns (at least 0), scan_in[6] to u_shadow_btb.gen_entry[9].block_word[29]$_DFF_P_/SI
  pass  total: 71.77 mW on the run test=workload, mode func, corner TT
  pass  drop/VSS: 0.42314 % (at most 2), 2.96 mV at clkbuf_3_0_0_clk (17.766, 36.72)
  pass  lines: 100 % (at least 90), 670 of 670 covered
  pass  branches: 100 % (at least 90), 248 of 248 covered
  pass  all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
  pass  control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 2 set aside)
  pass  power_mw: 71.769 (at most 95)

CI on a clean clone of 5215ef5 with an empty HOME (three lanes, 14 steps)
passed in 13.4 minutes while this release run and two DRC draws took the
machine's other cores. After this run, on an idle machine, CI on a clean clone of
58602ea, whose code is the release's, passed in 6.2 minutes (372 s; lanes
of 3.2, 6.1 and 3.9 minutes for release 1.5's bench, the released benches
and the grade's flow).
