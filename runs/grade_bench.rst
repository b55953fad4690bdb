950 MHz grade bench: an AXI reset inside a barrier drain
=======================================================

The ``reset_axi`` run of release 1.2 reaches an AXI reset in a drain by
chance. Its second barrier case forces a lookup into r+1 to hold the drain
open, but the random traffic can still end the drain before the reset acts.
Run with other seeds, the run ends ``barrier case not reached: an AXI reset
in a drain`` on seeds 4 and 8 of 1 to 30 in the simulator, and on seeds 8, 10,
12 and 30 in the sign-off's Verilator build. On seed 4 in the simulator the
barrier of that case was requested in cycle 2215 and drained in 2216, so the
reset acted after the drain.

The grade's bench patch adds a directed test, ``drain_reset``, that places the
AXI reset inside a drain on every seed. ``eco/950/design.patch`` runs it after
``reset_axi`` in the same run (``+test=reset_axi +then=drain_reset``), so the
bench keeps its twelve runs, and ``eco/950/tb.patch`` adds the test. The
released tests are unchanged.

The step
--------

The step starts after the joint reset that begins every second test. Nothing
in it depends on the seed, which only fills the idle inputs and the sensor.

* One on-path lookup (ID 0) is sent and its beat is held, so the drain cannot
  end before the script sends that beat. ``TRIM`` is written to 0x40 and read
  back.
* A write of 0xD to ``CTRL`` requests the barrier. It is offered so that it
  takes effect at the edge ending cycle r, where ``s_axi_bvalid`` must rise.
  ``CTRL`` then holds 0x9 (``base_only`` 1, ``shadow_en`` 0).
* ``axi_rst_n`` is driven low from r+3 for eight cycles. Edges A and B are
  taken from ``s_axi_phase``.
* From the first cycle with ``axi_rst_n`` high the master offers a read and a
  write (0x5A) of ``TRIM``, so both transfer at edge B+2, in the first
  ``axi_clk`` cycle out of reset. Reads of ``CTRL``, ``TRIM``, ``LOOKUPS`` and
  ``STATUS`` follow.
* The beat of ID 0 is sent in cycle c, after the last read. The first lookup
  after the barrier is offered in c+132, which is d+130.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - interface (section)
   * - ``fetch_ready`` 0 and ``commit_ready`` 1 in every cycle from r+2 to
       d = c+2, both 0 from d+1 to d+129, both 1 in d+130; the bench's own
       tracker ends the drain in c+2
     - the AXI reset leaves the barrier running to its end (Predictor
       barrier), drain, clear and refill cycles
   * - ``s_axi_phase`` alternates in every cycle
     - one reset alone leaves the divider running (Both resets)
   * - ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` 0 from
       the cycle that edge A+1 begins to the cycle that edge B+1 begins, the
       three readies 1 in both cycles of the first ``axi_clk`` cycle out of
       reset
     - AXI reset alone
   * - ``s_axi_rdata`` 0x40 in r+2, and ``bresp``, ``rresp`` and ``rdata`` 0
       in the first cycle out of reset
     - they reset to 0 and keep their last value (AXI4-Lite)
   * - the ``TRIM`` read and write transfer at edge B+2, the read returns
       0x80 and the next ``TRIM`` read 0x5A
     - ``TRIM`` returns to 0x80 at edge A+2 (AXI reset alone); a read at the
       edge of a write returns the old value (Where requests meet)
   * - ``CTRL`` reads 0x3
     - ``CTRL`` returns to its reset value (Predictor barrier, AXI reset
       alone)
   * - ``LOOKUPS`` reads 1, ``STATUS`` reads ``barrier_busy`` 1,
       ``core_reset`` 0, ``init_busy`` 0, one ID outstanding and no shadow
       entries, sampled in the drain
     - the ``clk``-domain counters and ``STATUS`` are not affected (AXI reset
       alone)
   * - the first lookup after the barrier takes ID 0, is on-path, and has
       provider 4 and alternate 3 (not the base table), and ``STATUS[2:0]``
       reads 0 after the barrier
     - ``base_only`` is 0 after the AXI reset (Base-table mode), the first
       lookup after a barrier (Predictor barrier); the provider of a zero-tag
       block on zeroed tables follows the design plan, as in the base-table
       cases of release 1.2
   * - case reached: ``axi_rst_n`` low from r+2 on, the reset acting from
       the first cycle of the drain on, edge B+2 no later than d, and one AXI
       reset counted in the drain
     - a miss fails the run with ``case not reached: an AXI reset that starts
       and ends inside a drain, with the first accesses after it``

On seed 1 the step printed::

  AXI reset inside the drain: r 4363, axi_rst_n low 4366 to 4373, edges A 4367 and B 4375, drain 4365 to 4411
  directed AXI reset in a drain: 18 direct checks

Seeds
-----

Each run below was made on ``build/bench950/src``, a copy of the released
RTL, model and bench with ``eco/*.patch``, ``eco/metal/*.patch``,
``eco/950/design.patch`` and ``eco/950/tb.patch`` applied, in the simulator
with one thread a run and four runs at a time, and again with the sign-off's
Verilator build of the same copy.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run, seeds 1 to 30
     - build
     - inside the drain
     - BENCH PASS
   * - ``+test=drain_reset +seed=N``
     - simulator
     - 30 of 30
     - 30 of 30
   * - ``+test=reset_axi +then=drain_reset +seed=N``
     - simulator
     - 30 of 30
     - 28 of 30
   * - ``+test=drain_reset +seed=N``
     - Verilator
     - 30 of 30
     - 30 of 30
   * - ``+test=reset_axi +then=drain_reset +seed=N``
     - Verilator
     - 30 of 30
     - 26 of 30

The chained runs that fail are the released test's own miss, seeds 4 and 8 in
the simulator and 8, 10, 12 and 30 in Verilator, each with the single error
``barrier case not reached: an AXI reset in a drain`` at cycle 4205, before
``drain_reset`` starts. The step reached its case on every seed, with the
same cycles on each. The sign-off runs the bench with seed 1, where both
tests pass. All twelve runs of the grade's bench passed in the simulator too.

Bad inputs
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - result of ``+test=drain_reset +seed=1``
   * - RTL copy whose barrier phases are also cleared by the AXI reset (the
       barrier's ``core_reset`` input given ``core_reset || axi_reset``)
     - ``BENCH FAIL 45 errors``, first ``drain cycle r+9: fetch_ready 1
       commit_ready 1, expected 0 and 1`` at cycle 185, beside the model's
       ``fetch_ready dut=1 model=0``
   * - bench copy whose beat of ID 0 goes in r+1, so that d is r+3 and the
       AXI reset falls in the refill
     - ``AXI reset outside the drain: ... drain 178 to 179``, then
       ``BENCH FAIL 2 errors``: the ``STATUS`` read (``...0005``, expected
       ``...0104``) and ``case not reached: an AXI reset that starts and
       ends inside a drain, with the first accesses after it``

Sign-off
--------

The configuration ``build/bench950/x.toml`` includes the grade's limits and
names the copy's ``design.json``, with the macro, inserted, allow, crossing
and power tables of the metal ECO's configuration. From the project's root::

  signoff run build/bench950/x.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench950 -j 4

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  bench        15 of 15 items passed, 142 s
  PASS  coverage     3 of 3 items passed, 143 s
  PASS  mutants      2 of 2 items passed, 289 s

Mutants were caught 30 of 30, and 20 of 20 in control logic (one proved
equivalent and two set aside by rule, as noted in the run). Coverage was 670
of 670 lines and 248 of 248 branches, as in release 1.2. A run with
``--only lock,design,bench`` before it also passed, its bench check in 61 s.

Not run: gate-level simulation of the new step, the bench with the RTL's
assertions as a make target, and a whole sign-off.

Open points
-----------

The interface does not say at which edge the AXI reset returns
``s_axi_bresp``, ``s_axi_rresp`` and ``s_axi_rdata`` to 0, so the step checks
them only in the first cycle out of reset. It also does not say in so many
words that an AXI reset in the drain leaves d and the ``clk``-domain readies
as they would be without it. The step checks that reading of "leaves the
barrier running to its end".
