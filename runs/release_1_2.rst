Release 1.2
===========

``make signoff`` ran on a clean clone of commit 8577442, with an empty build
folder and the locked limits beside it. In 98 minutes, with DRC draws of
release 1.2 running beside it, it rebuilt release 1.0 to GDS and signed it
off with the release bars, applied the ECO of release 1.1 and signed it off,
placed the spare cells of release 1.2 on release 1.1's routed database and
signed the spares base off, made the metal ECO on the spares base and signed
it off, each with its own configuration and the release bars, ran the
project's own steps on every database and patched copy, and built and read
back the hand-off views of the metal ECO's database. The sign-off command
ended four times::

  SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the make target ended ``SIGNOFF STEPS PASSED``. With ``--release``,
``frozen`` ran and passed on the last three (``17 of 17 items passed`` on the
metal ECO, ``clock_tree: frozen.except allows 1 changes``), and ``record``
compared its 19 items with ``runs/signoff.csv`` and passed them all on the
spares base and the metal ECO. Every figure of the spares base and the metal
ECO equals that of their ``--record`` runs but the RTL simulation time. The
final DEFs of release 1.1, the spares base and the metal ECO are the same
files byte for byte as those of the builds in the working folder, which were
made before and after the tag-hit query moved into ``eco/tag_hits.tcl``.

Own steps
---------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - step
     - release 1.1
     - spares base
     - metal ECO
   * - target checks (sign-off SPEF)
     - ``TARGETS PASS``; insertion 283.9 / 257.7 ps, skew 51.4 / 2.9 ps,
       alert 38.5 ps, SLVT 12.81%
     - ``TARGETS PASS``; as release 1.1, SLVT 12.67%
     - ``TARGETS PASS``; insertion 283.9 / 257.8 ps, skew 51.4 / 2.9 ps,
       alert 38.5 ps, SLVT 12.67%
   * - plan check of the spares
     - not applicable
     - ``PASS``; 1.08%, farthest cell 22.41 um, 32 of 32 hits served
     - not run (the spares base's plan)
   * - frozen layers M5 to M9, V4 to V8
     - not applicable
     - not applicable
     - ``compare: PASS``
   * - four-state check
     - ``XCHECK PASS``
     - release 1.1's RTL
     - ``XCHECK PASS`` (second patched copy)
   * - scan shift simulation of the routed netlist
     - ``BENCH PASS``, chain 7 of 708 and chain 15 of 699 flops
     - ``BENCH PASS``, the same chains (the spare flops are on none)
     - ``BENCH PASS``, chain 15 of 700 flops
   * - bench with the RTL's assertions
     - ``bench-assert: 12 passed, 0 failed``
     - release 1.1's RTL
     - ``bench-assert: 12 passed, 0 failed``
   * - hand-off views and read-back
     - not run in this target
     - not run in this target
     - LEF, GDS, timing and Liberty records at SS, TT and FF, all ``PASS``;
       ``551 spares, 48 used`` in ``spares.csv``

Criteria of the change
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - criterion
     - line of the release 1.2 run
   * - no spare reaches a register or an output
     - ``equiv`` 6 of 6 on the spares base against release 1.1's synthesized
       netlist
   * - the spares base keeps the released block
     - ``frozen`` 7 of 7 (the 29 tied spare flops are the listed exceptions),
       ``cells_moved 0``, ``cells_added 522 (at most 540)``,
       ``nets_rerouted 60 (at most 91)``
   * - base_only works and every release 1.1 run still passes
     - the twelve runs pass on the second patched copy, three of them with
       ``+then=base_only``, ``+then=base_reset`` and ``+then=barrier_meet``;
       mutants 30 of 30 and 20 of 20 in control logic, lines 670 of 670,
       branches 248 of 248
   * - the metal ECO's netlist is the patched RTL
     - ``equiv`` 6 of 6 against the resynthesized patched netlist, ``rtl`` 7
       of 7 against the patched RTL (7 of 36,188 compare points rest on
       20,000 random cycles, as before)
   * - metal alone
     - ``frozen`` 17 of 17 with ``base_layers`` and the layers M5 to M9 and V4
       to V8, ``cells_added 0``, ``cells_moved 0``, ``cells_resized 0``,
       ``nets_rerouted 170 (at most 205)``
   * - every mission target holds on the metal ECO
     - setup +39.7 / +177.1 / +249.3 ps and hold +39.8 / +26.3 / +13.7 ps in
       both modes; IR drop 0.90%; the own checks above
   * - power over the same window of steady traffic
     - 124.530 mW (release 1.1), 124.530 mW (spares base), 124.537 mW (metal
       ECO), at TT over 182.28 to 1593.48 ns

Not run in this target: the DRC draws beyond each whole run's
(``drc_windows_1_2.rst``), which ran beside it on the working folder's
builds of the same two layouts.
