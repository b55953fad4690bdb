One lookup a cycle across flushes
=================================

The wrong-path workload measured its lookup rate over a 1,000-cycle window
that opened 300 cycles after the last flush. At ``+seed=3`` that window held
62 flushes and the rate missed 100%. The cause was in the RTL and the plan:
``fetch_ready`` was low in the cycle after every ``flush_valid``, a rule that
the second plan review had asked for to keep a redirect lookup from taking an
ID that the flush rewrites at the same edge. A wrong-path workload is made of
flushes, so every flush cost a lookup, and each bubble also added a cycle to
the core's misprediction penalty.

Fix
---

The ready register is now loaded at the flush edge from the count that the
flush leaves, ``(flush_id + 1 - oldest) mod 64``, and the lookup accepted in
f+1 takes ``flush_id + 1`` through a bypass from the flush register. Its hash
stage reads the history in f+2, after the restore at the edge ending f+1, so
the history needs no bypass. The plan and the interface were changed first
and given to a fresh reviewer, whose three faults (``next`` after a kept
lookup, the fetch obligation in f+1, late resolutions above ``flush_slot``)
were fixed in the documents before the RTL (design review, Review of the flush
change). The model followed, then the RTL (``bpu_id_table`` and the ID input
of ``bpu_lookup_index``).

The workload now counts accepted lookups over the cycles in which fetch offers
one, over the whole wrong-path phase with every flush, at seeds 1 to 4 in one
run with a core reset between them. Retirement keeps up at one beat a cycle,
so at most 13 IDs were outstanding and the 63-ID cap never limited it. The
bench also checks that every lookup that no flush drops returns exactly one
prediction, by ID.

Results
-------

The rate before comes from copies of the model and bench set back to the old
rule, measured the new way. Layout figures before are layout r19 (old RTL,
same flow), after are the whole sign-off run that recorded the figures
(``signoff_r4_record``).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lookup rate, seeds 1 / 2 / 3 / 4 (%)
     - 95 / 96 / 95 / 98
     - 100 / 100 / 100 / 100
   * - flushes in the measured phase, seeds 1 to 4
     - same stimulus
     - 66 / 47 / 58 / 48
   * - synthesized cells
     - 45,092
     - 44,686
   * - placed cells (no fill or taps), cell area
     - 53,411, 8,524.5 um2
     - 53,467, 8,569.1 um2
   * - starting utilization in the frozen outline
     - 54.0%
     - 53.96%
   * - sign-off setup, func SS / TT / FF (ps)
     - +83.5 / +102.2 / +106.4
     - +24.8 / +162.6 / +233.5
   * - sign-off hold, func SS / TT / FF (ps)
     - +30.2 / +23.2 / +13.0
     - +39.7 / +26.3 / +13.7
   * - sign-off hold, shift SS / TT / FF (ps)
     - +30.2 / +23.2 / +13.0
     - +39.7 / +26.3 / +13.7

The two new paths were timed on the placed and the routed block at SS before
the whole run: from ``flush_id`` to the ready register +80 ps, and from the
flush register to the accept register's ID +317 ps. The worst setup path is
now ``flush_valid`` to the history register's enable (+24.8 ps), which was
there before the change. Synthesis of the changed RTL gave a different
netlist (406 fewer cells, more LVT and SLVT), and hold repair put two
buffers (82 ps at SS) on the port's trunk, ahead of the split to the history
enable. The margin is met and was left so. Layout r20 sized the outline from
the new netlist (199.152 x 124.200 um); r21 and the runs after it keep the
outline frozen with the RTL.

Not run: the old rule against the new RTL at the other bench runs, since the
model and bench follow one rule at a time.
