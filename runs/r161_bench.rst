Bench of release 1.6.1
======================

Release 1.6.1 repairs three faults of the compact grade's RTL
(``eco/1_6_1/rtl.patch``). The reference model gets the same shadow order
(``model.patch``), and the bench gets one directed case for each fault
(``tb.patch``), each attached to a run of the list that had no ``+then``, so
the list keeps its twelve runs:

.. list-table:: Cases of release 1.6.1
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - case
     - on release 1.6's RTL
   * - ``+test=flush_race +then=shadow_order``
     - 16 lookups with redirect (IDs 0 to 15), IDs 1 to 14 resolved taken at
       slot 3, ID 15 taken at slot 2 and then at slot 5 (16 shadow BTB
       entries), ID 0 taken at slot 4, a flush at ID 15 slot 2, and a lookup
       of ID 15's block two cycles later; then the same with ID 15's slot 5
       resolved as the 16th entry before its slot 2
     - the case's own check fails: ``B15 after the flush``, not taken at
       slot 7 with ``pred_meta`` known 0, where a taken prediction at slot 2
       from the shadow BTB is expected; the model comparison fails on
       ``pred_taken``, ``pred_slot``, ``pred_target`` and ``pred_meta``
   * - ``+test=id_stall +then=barrier_twice``
     - a barrier with nothing outstanding, and a second write of ``CTRL`` =
       0x7 that takes effect at the edge ending d+128 (request cycle d+129),
       with fetch offering a lookup from d+129
     - ``fetch_ready`` low in d+130, seen by the case's readies check, by the
       existing check of the first cycle after a barrier and by the model
       comparison; the lookup transfers in d+131
   * - ``+test=random +seed=2 +then=scan_shift``
     - traffic, 40 cycles of ``scan_en`` with ``scan_mode`` high, random
       ``scan_in`` and both resets released, then both resets and traffic
       checked against the model
     - the assertion ``$onehot0(entry_match)`` of ``bpu_shadow_replace`` in
       ``u_shadow_btb`` fires; Verilator stops there, and the simulator
       reports it and exits 1

The runs before the repair used a copy of release 1.5's sources with
``model.patch`` and ``tb.patch`` and without ``rtl.patch``. Sign-off's
bench on it passed 12 of 15 items, the three new runs failing, and the
bench with the RTL's assertions passed 9 of 12 runs. The repaired RTL with
the old model fails ``shadow_order`` on the model comparison, so the model
change is needed. The run stops at the bench's limit of 40 errors in the
first order, so the second order was seen to fail in a copy of the case
that starts with it.

After the repair:

* ``make bench-r161`` (sign-off's lock, design, bench, mutants and
  coverage): all pass, bench 15 of 15, coverage 681 of 681 lines and 254 of
  254 branches, mutants 30 of 30 and 20 of 20 in control logic.
* ``make bench-assert`` on release 1.6.1's sources: 12 of 12 runs.
* ``make regress-r161``, in two parts (seeds 1 to 10 and 11 to 50): 1,200
  of 1,200 runs in both simulators (``tools/regress/bench_1_6_1_*.txt``).
* At 64 words, on the derivative's rebased sources, the same cases with the
  second barrier write at d+64: ``make bench-rf64`` all pass (coverage 682
  of 682 lines and 254 of 254 branches, mutants 30 of 30), the bench with
  assertions 12 of 12, seeds 1 to 10 in both simulators 240 of 240, and the
  three runs fail on a 64-word copy without ``rtl.patch``.

Left open: the shadow buffer's order within one ID has no case, since a
shadow buffer write comes only at an ID's predicted slot and one ID holds
one key there, so two unretired entries of one ID with different slots do
not arise from legal input. The default mutant draw put no mutant on the
new slot compare or the barrier's new term, and no other draw was made.
