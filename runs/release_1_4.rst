Release 1.4
===========

Release 1.4 is commit c966de0, the low-power grade beside releases 1.0 to
1.3. ``make signoff`` ran once on a fresh clone of that commit, beside the
locked limits, with its build folder empty at the start, in 135.6
minutes. It rebuilt every release from RTL to GDS, signed each off (all
but 1.0 with ``--release``) and ran the project's own steps on each
database. The sign-off lines were::

  SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF STEPS PASSED

With ``--release`` the ``record`` check compared the low-power grade's
figures with its rows in ``runs/signoff.csv``, written by the sign-off of
run ``low_power_r1``, and passed.

The own steps of the low-power grade all passed: the target checks (SLVT
11.81%, insertion 306.1 ps at the flops and 229.2 ps at the SRAM pins, skew
61.3 ps, alert 24.5 ps, keep-outs, the sensor supply, utilization 53.98%),
the spares plan check (29 whole groups, 22.83 um), the floorplan check with
16 chains, the four-state check, the scan shift simulation, the bench with
assertions (12 of 12), the RTL proof against release 1.2, the synthesis
proof, the proof of the read data on its synthesized and routed netlists
and the power groups. The 950 MHz grade's early sign-off, which left CI,
ran here and passed. The views of release 1.2, of the 950 MHz grade and of
the low-power grade were built and read back.

Every final DEF of the run equals the one in the working build from which
the figures of ``low_power_r1`` and the README come, byte for byte (1.0,
1.1, the spares base, the metal ECO, the 950 MHz grade and the low-power
grade), and the power groups of the run equal those of the README. The
low-power grade's LEF abstract equals release 1.2's, byte for byte.

=======================================  ==============  ==============
figure of the low-power grade            release 1.2     release 1.4
=======================================  ==============  ==============
power at TT, workload window (mW)        124.537         71.769
setup, SS (ps)                           +39.7           +86.6
hold, worst of both modes SS / FF (ps)   +39.8 / +13.7   +18.5 / +9.3
IR drop, worst rail                      0.90%           0.42%
placed cells                             54,136          53,775
cell area (um2)                          8,633.1         8,609.1
=======================================  ==============  ==============

Items of the low-power grade's sign-off report in the release run (from its
``report.json``)::

  pass  setup/func/SS: 0.086641 ns (at least 0), flush_valid to u_id_table.gen_record[27].u_clock_gate.u_icg/ENA
  pass  hold/func/SS: 0.018503 ns (at least 0), u_execute.write_block[3]$_DFFE_PP_/QN to u_shadow_btb.gen_entry[14].block_word[3]$_D
  pass  setup/func/FF: 0.27008 ns (at least 0), flush_valid to u_id_table.gen_record[55].u_clock_gate.u_icg/ENA
  pass  hold/func/FF: 0.014128 ns (at least 0), u_id_table.gen_record[11].checkpoint_word[49]$_DFF_P_/QN to u_id_table.gen_record[11
  pass  setup/shift/SS: 4.7871 ns (at least 0), scan_lockup_15/Q to u_id_table.gen_record[58].checkpoint_word[13]$_DFF_P_/SI
  pass  hold/shift/SS: 0.018503 ns (at least 0), u_execute.write_block[3]$_DFFE_PP_/QN to u_shadow_btb.gen_entry[14].block_word[3]$_D
  pass  setup/shift/FF: 4.8655 ns (at least 0), scan_lockup_15/Q to u_id_table.gen_record[58].checkpoint_word[13]$_DFF_P_/SI
  pass  hold/shift/FF: 0.009255 ns (at least 0), scan_in[6] to u_shadow_btb.gen_entry[9].block_word[29]$_DFF_P_/SI
  pass  annotated: 100 % (at least 95), of 233361 pins
  pass  total: 71.77 mW on the run test=workload, mode func, corner TT
  pass  period/clk: the workload test=workload runs clk at 1.176 ns, and the mode func signs it off at 1.176 ns
  pass  slew/func/TT: 25.313 ps (at most 60), u_shadow_buffer.gen_entry[1].ctr_word[0]$_DFF_P_/CLK; 0 of 11177 pins over
  pass  slew/shift/TT: 25.313 ps (at most 60), u_shadow_buffer.gen_entry[1].ctr_word[0]$_DFF_P_/CLK; 0 of 11177 pins over
  pass  drop/VDD: 0.363 % (at most 2), 2.54 mV at clkbuf_3_0_0_clk (17.766, 36.45)
  pass  drop/VDD_SNS: 0.15871 % (at most 2), 1.11 mV at u_droop_sensor (20.556, 61.16)
  pass  drop/VSS: 0.42314 % (at most 2), 2.96 mV at clkbuf_3_0_0_clk (17.766, 36.72)
  pass  ports: 0 changes
  pass  pins: 0 changes
  pass  pin_order: 0 changes
  pass  outline: 0 changes
  pass  bench_lookup_rate_pct: 100 (at least 100)
  pass  die_area_um2: 24748 (at most 24800)
  pass  power_mw: 71.769 (at most 95)

CI on a clean clone of 761d613 with an empty HOME (15 steps, the low-power
grade's bench, mutants, early sign-off and floorplan check among them)
passed in 23 minutes 12 seconds, while this release run took the machine's
other cores. On an idle machine, after this run, CI on a clean
clone of 9dab2b4 passed in 22 minutes 5 seconds (``ci: 15 passed, 0 failed``),
over the 20 minutes that it aims at.
