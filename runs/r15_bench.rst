Release 1.5 bench: the AXI reset in a drain and scan_en on the macro clocks
===========================================================================

Release 1.5 keeps the low-power grade's RTL and changes only its bench, through
``eco/1_5/tb.patch``. Two steps are added to that patch. The ``reset_axi``
test now reaches its own AXI reset in a drain on every seed, and the
``straight`` run ends with a window of ``scan_en`` high, in which the bench
checks every macro clock pin. No check was removed or relaxed, and the model
is unchanged.

The AXI reset in ``reset_axi``'s drain
--------------------------------------

The second barrier case of ``reset_axi`` writes the request so that it takes
effect at the edge ending r, offers a lookup in r+1 and drives ``axi_rst_n``
low from r+1. Edge A is the ``axi_clk`` edge ending r+2, so the AXI reset acts
from r+5. The lookup of r+1 was meant to keep the drain open until r+7, but
the random traffic goes on meanwhile. On every failing seed that we traced, a
flush in r+1 to r+3 dropped that lookup and named an ID whose beat had already
transferred, or transferred in the next cycle. The youngest on-path ID was
then no longer outstanding, and the drain ended before the reset acted.

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 15 15

   * - build, seed
     - request r+1
     - flush and beat
     - drain ends
     - reset acts
   * - simulator, 4
     - 2215
     - flush of ID 15 in 2215, its beat in 2214
     - 2216 (r+2)
     - 2219, refill
   * - simulator, 8
     - 2213
     - flush of ID 18 in 2213, its beat in 2214
     - 2216 (r+4)
     - 2217, clear
   * - Verilator, 8
     - 2209
     - beat of ID 8 in 2210, flush of ID 8 in 2211
     - 2212 (r+4)
     - 2213, clear
   * - Verilator, 10
     - 2215
     - flush of ID 17 in 2216, its beat in 2213
     - 2217 (r+3)
     - 2219, refill
   * - Verilator, 12
     - 2215
     - flush of ID 14 in 2216, its beat in 2213
     - 2217 (r+3)
     - 2219, refill
   * - Verilator, 30
     - 2221
     - beat of ID 12 in 2221, flush of ID 12 in 2223
     - 2224 (r+4)
     - 2225, clear

Seed 36 in the simulator and seed 45 in Verilator also miss the case, with the
same error line. We did not trace them.

The case now holds every commit beat and every flush from r+1 until the
cycle in which the bench sees the AXI reset acting, and then releases both.
The lookup of r+1 stays in the pipeline and the beat of its ID waits, so the
drain is still open in r+5. The case prints a line when it releases the
beats. On seed 4 in the simulator::

  AXI reset in a drain: request in cycle 2215, reset acting from cycle 2219 in the drain phase, 1 AXI resets in drains
  barrier: request in cycle 2215, 11 IDs outstanding, drain ends in cycle 2220

Over the 100 runs of the final regression the reset acted in r+5 on every
seed, and the drain ended between r+6 and r+16. A held flush that names the
last committed ID goes in r+5 and ends the drain in r+6, after the reset has
acted. The ``drain_reset`` step that follows is unchanged and still reached
its case on every run.

``scan_en`` on the macro clocks
-------------------------------

The low-power grade puts a clock gate with ``scan_en`` as its test enable in
front of every macro clock pin. The macro model's monitor already expects
both pins to rise at every ``clk`` edge while ``scan_en`` is high, but the
bench held ``scan_en`` at 0 in every run. The ``straight`` run now ends with
the following step:

* After the run's own checks, fetch stops. Once the pipeline and the AXI
  master are idle, both resets are driven low for 44 cycles.
* In the sixth reset cycle ``scan_en`` rises for 20 cycles. The monitor
  judges each pin at each edge as before. The step then requires 340 judged
  edges (17 macros by 20 edges), 340 read pulses and 340 write pulses in the
  window.
* The other checks pause while ``scan_en`` is high and resume 12 cycles after
  it falls, while both resets still act. The initialisation pass is then
  checked word by word, and 100 cycles of lookups follow under every check.

We chose ``straight`` because it is the shortest run of the list (900
cycles) and carries no reset, barrier, AXI case or second test of its own.
The step takes it to about 1,193 cycles. The ``workload`` run gives the
lookup rate and the power window and is left as it was. The run is in the
design file's list, so the sign-off's bench, mutant and gate-level checks run
the step.

The step's first version held the core reset alone and kept every check on.
It passed on the RTL, where ``scan_en`` reaches only clock gates. On the final
netlist, where ``scan_en`` also selects the scan input of every flop, the
window shifts the chains, AXI registers and clock divider included. The
sign-off's gate-level check, run with a scratch configuration (the grade's,
with the design file narrowed to ``+test=straight``, ``--only gatesim``),
failed on it::

  fail final/test=straight: fails from seed1, seed2, seed3, ones: BENCH FAIL cycle 914: pred_valid dut=1 model=0

With both resets held past the window and the checks paused in it, the same
check passed on the synthesized and the final netlist from all four starts.
We then ran it on a copy of the release's sources (``build/r15/src``), with the
list narrowed to ``+test=straight`` and ``+test=reset_axi +then=drain_reset``::

  PASS  gatesim      4 of 4 items passed, 287 s
          pass synth/test=straight: passes from seed1, seed2, seed3, ones
          pass synth/test=reset_axi,then=drain_reset: passes from seed1, seed2, seed3, ones
          pass final/test=straight: passes from seed1, seed2, seed3, ones
          pass final/test=reset_axi,then=drain_reset: passes from seed1, seed2, seed3, ones

On the final netlist from seed 1 the step printed::

  scan_en step: high from cycle 913 for 20 cycles, macro clock edges judged 340, read pulses 340, write pulses 340

Bad inputs
----------

Each bad copy is the release's RTL with one change, made outside the
repository. Each was run with the 12 distinct runs of the bench list on seed
1, in the simulator and in Verilator, by ``tools/regress.py``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bad RTL
     - result
   * - every write gate's test enable tied to 0 (``u_write_gate`` in
       ``bpu_sram_128x64``)
     - release 1.5 bench: ``straight`` fails in both simulators, the other 11
       runs pass. First line ``BENCH FAIL cycle 915: macro tage1_lo wclk:
       rises 0, expected 1, for the core clock edge at 1074.276 ns with wen_in
       0 and scan_en 1``, and the run stops at 40 errors.
       Low-power grade's bench: 24 of 24 runs pass.
   * - the read gate of ``u_sram_btb3_hi`` alone with its test enable tied to
       0
     - release 1.5 bench: ``straight`` fails in both simulators, the other 11
       runs pass. ``BENCH FAIL cycle 915: macro btb3_hi rclk: rises 0,
       expected 1, for the core clock edge at 1074.276 ns with ren_in 0 and
       scan_en 1``, one such line for each of the 20 edges, then
       ``scan_en step: expected 340 judged edges and as many pulses on each
       port``. Low-power grade's bench: 24 of 24 runs pass.

The Verilator lines are the same, with edge times from its own time base
(1077.930 ns for the first one). The grade's bench passes both bad copies
because it never raises ``scan_en``, so the step adds the only check of the
test-enable path to the macro clocks.

Regression
----------

The sources are ``build/r15/src`` as ``make r15-src`` builds them, with
``eco/1_5/design.patch``, ``tb.patch`` and ``tb_cases.patch``. From the
project's root, with OUT a scratch folder::

  python3 tools/regress.py build/r15/src/design.json OUT 1 50 6 $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

The list holds 13 runs, but ``+test=flush_race +seed=6`` is the
``flush_race`` run on seed 6, which the regression's own seeds include, so
the script runs 12 runs on seeds 1 to 50 in each simulator. It took 4 minutes
40 seconds at six runs at a time.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - run, seeds 1 to 50
     - simulator, before
     - Verilator, before
     - simulator, after
     - Verilator, after
   * - ``+test=reset_axi +then=drain_reset``
     - 47 (4, 8, 36 fail)
     - 45 (8, 10, 12, 30, 45 fail)
     - 50
     - 50
   * - the other 11 runs
     - not run
     - not run
     - 550
     - 550

"Before" is the bench with only the first three hunks of ``eco/1_5/tb.patch``,
the fix of the check on the first lookup after a barrier.
After, 1,200 of 1,200 runs passed (``REGRESS PASS``), and every ``reset_axi``
run printed the line ``AXI reset in a drain`` with the drain phase.

Not run
-------

* The sign-off's gate-level check ran only the ``straight`` and
  ``reset_axi`` runs, through the scratch configuration. The other runs, the
  mutant and coverage checks and a whole sign-off of release 1.5 were not
  run.
* The window checks the clock pins with the enables at 0, inside a reset.
  Gates opened by ``scan_en`` during accesses, and the scan chains
  themselves, are left to the shift simulation of the routed netlist.
