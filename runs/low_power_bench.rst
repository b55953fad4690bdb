Low-power grade bench: the macro clock rule
===========================================

In the low-power grade each of the 17 macros takes its ``rclk`` and ``wclk``
through a clock gate. The rule for this release is that each clock pin rises
exactly at the rising edges of ``clk`` before which its port's enable
(``ren_in`` or ``wen_in``) was 1, and at no other time. With ``scan_en`` high
both gates are held open, so both pins then rise at every edge. The bench now
checks this rule on every run, in the macros' own terms, and reports each
fault through its usual ``BENCH FAIL`` line.

The check
---------

The sign-off's design check does not allow a bench to reach inside the
design, and it refused a ``bind`` onto the macro model
(``fail bench/inside: ... bind fakeregfile_128x64``). The check therefore
lives in the macro model, which already reports its reads and writes to the
bench package. Two patches carry it, and the released files are unchanged:

* ``eco/low_power/model.patch`` adds the monitor to the macro model. At each
  rising edge of the bench's clock it samples ``ren_in``, ``wen_in`` and
  ``scan_en`` before the registers behind them update. It counts the rises of
  ``rclk`` and ``wclk`` and judges them once a cycle, at the falling edge.
  Each pin must rise once, at the edge itself, if its enable or ``scan_en``
  was 1, and not at all otherwise. A rise between edges, a rise to x or a
  second rise in a cycle is a fault. An edge whose enable is still x, before
  the reset has acted, is not judged.
* ``eco/low_power/tb.patch`` passes the bench's clock and ``scan_en`` to the
  models through the bench package, turns each queued fault into a
  ``fail()`` in the next cycle, and fails a run whose monitors do not cover
  all 17 macros. It also prints the count of judged edges, pulses and gated
  edges at the end of each run.

The bench holds ``scan_en`` and ``scan_mode`` at 0 in every test, so the
"every edge" case of scan shift is never reached by the bench.

On ``+test=workload +seed=1`` the simulator printed::

  macro clock edges judged 104159, read pulses 54457, write pulses 18140, gated read edges 49668, gated write edges 85985

The sign-off's Verilator build printed 104244 judged edges for the same run,
because its two-state start leaves no edge unjudged before the reset.

Bad inputs
----------

Each bad copy is ``build/low-power/src`` with one change to the RTL, made
outside the repository and run with the grade's bench::

  make bench-assert BENCH_DESIGN=$PWD/build/low-power/src/design.json \
    BENCH_RTL_DIR=BAD/rtl BENCH_ASSERT_DIR=BAD/bench_assert

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - bad RTL
     - result
   * - ``u_sram_tage2_hi``'s read gate with its enable tied to 1
     - 12 of 12 runs fail, first ``BENCH FAIL cycle 4: macro tage2_hi rclk:
       rises 1, expected 0, first at 2.940 ns, for the core clock edge at
       2.940 ns with ren_in 0 and scan_en 0``
   * - ``u_sram_btb1_lo``'s write gate with its enable tied to 1
     - 12 of 12 runs fail, first ``BENCH FAIL cycle 4: macro btb1_lo wclk:
       rises 1, expected 0, first at 2.940 ns, for the core clock edge at
       2.940 ns with wen_in 0 and scan_en 0``
   * - every gate without its latch (``gclk = clk & (enable | test_enable)``)
     - 12 of 12 runs fail, first on the macro writes at cycle 27, then
       ``macro tage1_lo wclk: rises 1, expected 0, first at 31.164 ns, for
       the core clock edge at 31.164 ns with wen_in 0 and scan_en 0``
   * - every gate's output delayed by 0.3 ns
     - 12 of 12 runs fail, with ``macro tage1_lo wclk: rises 1, expected 1,
       first at 32.640 ns, for the core clock edge at 32.340 ns with wen_in 1
       and scan_en 0`` among the functional errors

The first two copies were also run in the sign-off's Verilator build, through
a scratch configuration that names the copy's ``design.json`` and only the
workload run (``--only design,bench``). Both fail the bench check::

  fail run/test=workload: BENCH FAIL cycle 2: macro tage2_hi rclk: rises 1, expected 0, first at 0.588 ns, for the core clock edge at 0.588 ns with ren_in 0 and scan_en 0
  fail run/test=workload: BENCH FAIL cycle 2: macro btb1_lo wclk: rises 1, expected 0, first at 0.588 ns, for the core clock edge at 0.588 ns with wen_in 0 and scan_en 0

Passing runs
------------

``make bench-assert`` with ``BENCH_DESIGN`` and ``BENCH_RTL_DIR`` on
``build/low-power/src`` passed all 12 runs of the grade's ``design.json``.
Each of the 12 runs was then repeated with ``+seed=1`` to ``+seed=8`` (the
random run with its own ``+seed=2`` replaced), in the simulator and with the
sign-off's Verilator binary.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - build
     - BENCH PASS
     - failing runs
   * - simulator
     - 94 of 96
     - ``reset_axi +then=drain_reset`` seeds 4 and 8
   * - Verilator
     - 94 of 96
     - ``reset_axi +then=drain_reset`` seed 8, ``flush_race`` seed 6

No run reported a macro clock fault. Each failing run has a single error
from the released tests. The ``reset_axi`` runs end with ``barrier case not
reached: an AXI reset in a drain`` at cycle 4205, the miss recorded for the
950 MHz grade. ``flush_race`` seed 6 ends with ``no lookup transferred in the
first cycle after the barrier`` at cycle 838, and the Verilator binaries of
release 1.2's and the 950 MHz grade's benches fail the same way on that seed.

Sign-off
--------

From the project's root, after ``make low-power-src``::

  signoff run signoff/bpu_low_power.toml --only lock,design,bench,mutants,coverage --out build/signoff/bpu_low_power_bench -j 4

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 16 s
  PASS  bench        15 of 15 items passed, 232 s
  PASS  coverage     3 of 3 items passed, 235 s
  PASS  mutants      2 of 2 items passed, 449 s
  SIGNOFF PARTIAL bpu_low_power (not signed off): 5 passed

Mutants were caught 30 of 30, and 20 of 20 in control logic (one proved
equivalent, and two set aside by rule, 101 and 108, both ``compare_valid``
stuck at 1 in ``bpu_lookup_compare``). Mutant 17, the macro pin ``wen_in`` of
``u_sram_tage2_lo`` stuck at 1, is caught by the new check on
``+test=straight`` (``macro tage2_lo wclk: rises 0, expected 1, ... with
wen_in 1``). Coverage was 670 of 670 lines and 248 of 248 branches. The run
took 7.5 minutes. After it, a blank line at the end of the patched bench was
dropped from ``eco/low_power/tb.patch``. On the rebuilt sources ``make
bench-assert`` passed its 12 runs again, and ``--only lock,design`` passed.

Not run
-------

Gate-level simulation was not run. The monitor finds its macro from the
``u_sram_NAME`` part of its instance path, as the read and write log does,
and the sign-off's gate-level runs take the macro model that the
configuration's macro table names. If that is
the released model, which has no monitor, every run fails with ``clock
monitors on 0 of 17 macros``. The scan shift case (``scan_en`` high) is
stated in the check and never driven by the bench. A whole sign-off was not
run.
