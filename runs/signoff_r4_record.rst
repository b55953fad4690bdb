Whole sign-off after the flush change, with the record
======================================================

``make signoff`` first ran at commit a2e2fcf with ``--release --record``,
which the command refuses (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``). The clean rebuild to GDS
and every own step of that same call passed: the target checks, the
four-state check, the scan shift simulation of the routed netlist (16 chains,
697 to 698 flops each), the bench with assertions (12 of 12) and the hand-off
views with their read-back. ``signoff run signoff/bpu.toml --record`` then
ran on that build::

  PASS  slack        36 of 36 items passed, 161 s
  PASS  mutants      2 of 2 items passed, 494 s
  PASS  ir           3 of 3 items passed, 573 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines of note::

  pass setup/func/SS: 0.024781 ns (at least 0), flush_valid to u_lookup_select.history[60]$_DFFE_PP_/D
  pass hold/shift/FF: 0.013723 ns (at least 0), u_id_table.gen_record[31].checkpoint_word[12]$_DFF_P_/QN to u_id_table.gen_record[31].checkpoint_word[11]$_DFF_P_/SI
  pass mutants all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
  pass drop/VSS: 0.89943 % (at most 2), 6.3 mV at clkbuf_macro_3 (185.112, 109.62)
  pass die_area_um2: 24748 (at most 24800)
  pass bench_lookup_rate_pct: 100 (at least 100)

The figures in ``runs/signoff.csv`` are this run's. The DRC deck ran its 258
rules on 52 of the die's 260 windows, drawn at random.
