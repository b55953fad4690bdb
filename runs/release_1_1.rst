Release 1.1
===========

``make signoff`` ran on a clean clone of commit dece0ea, with an empty build
folder and the locked limits beside it. In 43 minutes it rebuilt release 1.0
to GDS and signed it off with the release bars, ran the project's own steps
on it, applied the ECO of release 1.1 to its routed database, signed the ECO
off with its own configuration and the release bars, ran the own steps on
the ECO's database and the patched copy, and built and read back the hand-off
views of the ECO's database. The sign-off command ended twice::

  SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the make target ended ``SIGNOFF STEPS PASSED``. Every figure of the first
run equals that of the release 1.0 run on this machine but the RTL
simulation time, and every figure of the second equals the ECO's
``--record`` run (``eco_r1_barrier``); the ``record`` check compared its 17
items and passed them all.

The same target had run at commit 7bfb83a, before the ECO script lost its
header and an unused line and stopped printing a slack estimate. It ended
with the same three lines and the same figures, and the ECO's final DEF of
the two runs is the same file byte for byte.

Own steps
---------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - step
     - release 1.0
     - release 1.1
   * - target checks (``make targets``, sign-off SPEF)
     - ``TARGETS PASS``; insertion 283.9 / 257.3 ps, skew 51.4 / 2.6 ps,
       alert 38.5 ps, SLVT 12.83%
     - ``TARGETS PASS``; insertion 283.9 / 257.7 ps, skew 51.4 / 2.9 ps,
       alert 38.5 ps, SLVT 12.81%
   * - four-state check
     - ``XCHECK PASS``
     - ``XCHECK PASS`` (patched copy)
   * - scan shift simulation of the routed netlist
     - ``BENCH PASS``, 16 chains of 697 to 698 flops
     - ``BENCH PASS``, 16 chains of 697 to 708 flops, 11,175 in all
   * - bench with the RTL's assertions
     - ``bench-assert: 12 passed, 0 failed``
     - ``bench-assert: 12 passed, 0 failed`` (patched copy)
   * - hand-off views and read-back
     - not run in this target
     - LEF, GDS, timing and Liberty records at SS, TT and FF, all ``PASS``

Criteria of the change
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - criterion
     - line of the release 1.1 run
   * - the barrier works and every release 1.0 run still passes
     - ``bench run/test=workload BENCH PASS`` and the other eleven runs, on
       the patched copy; gate-level runs of the synthesized and final
       netlists ``passes from seed1, seed2, seed3, ones`` for all twelve
   * - mutants and coverage on the patched copy
     - ``mutants all 100 % (at least 85), 30 of 30 caught``, ``control 100 %
       (at least 70), 20 of 20 caught``; ``lines 100 % ... 665 of 665``,
       ``branches 100 % ... 245 of 245``
   * - the final netlist is the patched RTL
     - ``equiv`` 6 of 6 against the resynthesized patched netlist, ``rtl``
       7 of 7 against the patched RTL (7 of 36,185 compare points, the high
       read data bits, rest on 20,000 random cycles, as on release 1.0)
   * - the released block is frozen
     - ``frozen ports 0 changes``, ``pins``, ``pin_order``, ``outline``,
       ``placement`` and ``clock_tree`` 0 changes (the eleven new flops are
       listed exceptions)
   * - the ECO's goals
     - ``cells_moved 0 (at most 0)``, ``cells_added 89 (at most 100)``,
       ``nets_rerouted 175 (at most 300)``
   * - every mission target holds
     - setup +23.2 / +162.5 / +233.2 ps and hold +39.7 / +26.3 / +13.7 ps
       in both modes; IR drop 0.90% worst rail; the own checks above
   * - power over steady traffic
     - ``power total 124.5 mW on the run test=workload, mode func, corner
       TT``, over 182.28 to 1593.48 ns

Not run in this target: further DRC draws (``drc_windows_1_1.rst``) and the
views of release 1.0, whose read-back the release run holds.
