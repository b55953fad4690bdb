Hold buffers on the flush_valid trunk
=====================================

The worst setup path of release 1.0 at SS (+24.8 ps) starts at the input
``flush_valid`` and ends at ``u_lookup_select.history[60]``. Two of its first
cells are hold buffers on the trunk of the port, ahead of the split, and they
take 82.5 ps of the path. The lines below are from sign-off's slack check of
the release run::

  0.6468    0.9147 ^ input external delay
  0.0098    0.9244 ^ flush_valid (in)
  0.0098    0.9342 v rebuffer5468/Y (INVx4_ASAP7_75t_SL)
  0.0445    0.9788 v hold9685/Y (BUFx4_ASAP7_75t_R)
  0.0380    1.0168 v hold10074/Y (BUFx2_ASAP7_75t_R)
  0.0130    1.0298 ^ rebuffer5469/Y (INVx5_ASAP7_75t_SL)
  0.0321    1.0619 ^ _48373_/Y (OR2x6_ASAP7_75t_SL)
  ...
            1.3261   data arrival time
            1.3509   data required time
            0.0248   slack (MET)

Tree of the port
----------------

The port pin is at (99.18, 0.04) um on the south edge, and the port drives a
single inverter. From that inverter a 31 um trunk runs north to the two hold
buffers, which stand beside the split inverter ``rebuffer5469``. Both
branches start about 22 um further north.

.. list-table::
   :header-rows: 1

   * - cell
     - type
     - at (um)
     - drives
   * - ``rebuffer5468``
     - INVx4_ASAP7_75t_SL
     - 99.20, 2.16
     - ``hold9685``
   * - ``hold9685``
     - BUFx4_ASAP7_75t_R
     - 102.06, 33.75
     - ``hold10074``
   * - ``hold10074``
     - BUFx2_ASAP7_75t_R
     - 101.68, 34.29
     - ``rebuffer5469``
   * - ``rebuffer5469``
     - INVx5_ASAP7_75t_SL
     - 101.68, 33.75
     - branch A (``_48373_``, OR2x6 at 101.95, 55.89) and branch B
       (``rebuffer5815``, BUFx4 at 101.57, 55.89)
   * - ``rebuffer5815``, ``rebuffer78``
     - BUFx4_ASAP7_75t_R, INVx3_ASAP7_75t_SL
     - 101.57, 55.89 and 101.36, 58.05
     - 12 gates on ``net78``, and ``rebuffer80`` (6 gates on ``net80``)
       and ``_48388_`` (5 gates)

No other hold buffer is on the tree. Each of the two is in series with
every one of the 320 endpoints that ``flush_valid`` reaches. At FF they add
17.9 and 15.1 ps of minimum delay. At SS they add 44.5 and 38.0 ps of maximum
delay, including the wire into each. The global-route database is the first
that holds them: neither is in the tree database, and both are in the
global-route one. They therefore come from the hold repair of the
global-route stage::

  [INFO RSZ-0046] Found 350 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 627 hold buffers.

Which endpoints need them
-------------------------

We timed the routed DEF with sign-off's slow and fast SPEF and flop views and
the functional SDC. This reproduced sign-off's worst slacks exactly (setup
+24.78 ps at SS and +104.08 ps at FF, hold +39.73 ps at SS and +13.72 ps at
FF). We then set the delay of the two trunk buffers to zero and timed again.
For the moment of repair, the router ran global route again on the
global-route database, and we took the same two timings with the parasitics
that it estimated. That run ends at +14.94 ps of hold against the +15.07 ps
in the stage's log.

.. list-table::
   :header-rows: 1

   * - branch
     - endpoints
     - worst FF hold, with / without the trunk buffers (ps)
     - the same at global route (ps)
     - worst SS setup, with / without (ps)
   * - A, ``_48373_``
     - 303: ``u_lookup_select.history`` (64), ``u_id_table.live``,
       ``written`` and the record clock gates (64 each),
       ``u_lookup_select.expected_block`` (43), ``mode``, ``pred_valid`` and
       its clock gate
     - +53.5 / +20.5 (``written[46]``)
     - +41.3 / +8.5 (``written[46]``)
     - +24.8 / +96.8 (``history``)
   * - B, ``rebuffer5815``
     - 17: ``u_id_table.flush_stage_*`` (valid, ID, slot, taken) and
       ``ready_register``, ``u_lookup_index.hash_valid`` and ``read_valid``,
       ``u_lookup_compare.compare_valid`` and ``select_valid``, the
       ``u_axi.u_flushes_gate`` clock gate
     - +50.5 / +17.6 (``select_valid``)
     - +38.6 / +5.8 (``select_valid``)
     - +46.8 / +127.0 (``u_flushes_gate``)

At global route, three endpoints without the trunk buffers were under the
15 ps margin of the repair, and none were below zero. They were
``select_valid`` (+5.8 ps) and ``compare_valid`` (+7.4 ps) on branch B, and
``written[46]`` (+8.5 ps) on branch A. The largest shortfall was 9.2 ps. At
SS no flush endpoint comes near the margin (+44.8 ps without the buffers).
With sign-off's parasitics, every flush endpoint keeps at least +17.6 ps at
FF without them. So on the routed block neither buffer is needed for hold,
and together they cost the history branch about 72 ps of setup at SS.

Cause
-----

The three paths that missed the margin end on both branches, so the only
part that they share is the trunk from ``rebuffer5468`` to the split. The
single load of the port inverter carried the worst hold slack of all 320
endpoints. It also carried the setup slack of branch A, about 90 ps at SS
before the buffers. That room was larger than a hold buffer's
delay, so the repair could mend all three paths with one point on the trunk
instead of a buffer at each of three D pins. The repair keeps setup from going
negative (setup margin 0) but spends the rest freely. It used 72 ps of branch
A's room at SS to win 33 ps at FF, where 9.2 ps were short on
three endpoints. The log does not show why a second buffer followed the
first, since either alone gives more than 9.2 ps at FF. The repair's log
says that it judges wires a little worse than the estimate, so it may have
seen a larger shortfall.

Fix for the ECO
---------------

The barrier's youngest-ID register is a new load of ``flush_valid``. It must
join branch B, behind ``rebuffer78``: the true polarity on ``net80`` beside
``u_id_table.flush_stage_*``, and the false polarity on ``net78``. It must
not join the trunk (``flush_valid``, ``net5468``, ``net9223``, ``net9612``)
or the split net ``net5469`` that feeds branch A.

- On branch B the new path already has the trunk buffers and the branch
  delay in it. ``flush_stage_valid`` has +79.8 ps of hold at FF, one gate
  behind ``net80``, so a register one gate behind it will not need a hold
  buffer of its own.
- The trunk now has about 25 ps of setup room at SS, less than one hold
  buffer (38 to 45 ps), so a repair that keeps setup non-negative cannot add
  a third one there. Any hold buffer that the new register needs belongs at
  its own D pin.
- Branch B has +46.8 ps of setup at SS at its worst end, while branch A has
  +24.8 ps. The barrier's logic must take ``flush_valid`` in its last gate,
  as the flush_stage registers do. An ECO trial that took it through five
  gates behind ``net80`` missed setup at SS by 32.8 ps.

The signed-off ECO database follows this. Each bit of
``u_barrier.youngest`` takes ``flush_valid`` in its AO221 ahead of D, with
A1 on ``net80`` and B1 on ``net78``. ``net78`` goes from 17 to 23 loads and
``net80`` from 6 to 12. The trunk is unchanged, and no hold buffer was added
to the tree. Timed with the ECO's own sign-off SPEF, these figures reproduce
its worst slacks (+23.17 ps setup at SS, +13.71 ps hold at FF).

.. list-table::
   :header-rows: 1

   * - endpoint (ECO database)
     - FF hold, with / without the trunk buffers (ps)
     - SS setup, with / without (ps)
   * - ``u_barrier.youngest`` (6), worst
     - +62.8 / +29.8
     - +105.4 / +185.5
   * - ``u_lookup_select.history[60]``
     - +107.8 / +76.2
     - +23.2 / +95.5

If the ECO may remove cells, it can take out ``hold9685`` and ``hold10074``
and join ``net5468`` to ``rebuffer5469/A``. That returns about 72 ps at SS to
every flush path. Hold at FF then rests on the +17.6 ps of ``select_valid``.
A hold buffer at the D pins of ``select_valid``, ``compare_valid`` and
``written[46]`` would restore the margin that the global-route estimate
lacked.

Not checked
-----------

The figures without the trunk buffers come from zero delays set on two cells
in the timer, with the wires left as routed and extracted, so they are
estimates. The trunk wire keeps about the same length without them, because
they stand at its far end. The global-route view is a second global route of
that stage's database, not the repair's own view. No layout with the buffers
removed or moved was built, extracted or signed off. ``hold10018``, a hold
buffer on the D pin of ``history[60]`` (35.8 ps at SS), is on the worst path
but not on the port's tree, and we did not work out which path it serves.
