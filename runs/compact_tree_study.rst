Compact grade, flop tree spread
===============================

In release 1.6 the flops of ``clk`` lie 244.6 to 318.9 ps apart after
routing (74.3 ps, own check on sign-off's SPEF, run ``compact_r4``), while
the tree builder reported 243.8 to 266.0 ps (22.2 ps) right after it built
the tree. We looked for what the builder does not see on the release's own
databases. No layout was rebuilt and no flow file was changed.

Cause
-----

The spread is not made by routing or by repair. It is made by the loads
that the post-tree hooks hang on the tree after the builder has sized it,
and it is already in the tree stage's database (79.0 ps on ``4_cts.odb``
with placement parasitics). The builder's figure only looked right because
it was taken before those hooks ran.

The 3,473 flops of the east half (x from 103 to 179 um) all hang below one
level-2 buffer, ``clkbuf_2_2__f_clk`` (BUFx8), which the builder placed in
the free slot of the east inner column at (138.4, 55.1) um. The builder
gave its net three leaf buffers within 3 um, 7.6 fF in all. The SRAM gate
hook (``flow/low_power/post_cts.tcl``) then hung the read and write gates of
five SRAMs on that same net: ``btb0_hi``, ``btb1_hi``, ``btb2_hi``,
``btb3_hi`` and ``btb3_lo``. Their ten ICGx8DC clock pins add 57.5 fF of pin
load and stretch the net from 5.3 to 71.2 um (HPWL). The BUFx8 then drives
81.4 fF at 77.4 ps with 142.9 ps of slew, and the slow edge costs the leaf
buffers below it another 15 ps. The whole east subtree moves about 60 ps
later, so every flop of it is later than every flop elsewhere:

==========================  =======  ======================  ======================  ======================
level-2 subtree             flops    builder's view (ps)     tree stage, saved (ps)  routed, SS SPEF (ps)
==========================  =======  ======================  ======================  ======================
``clkbuf_2_2__f_clk``       3,473    244.5 to 265.3          307.4 to 327.0          299.8 to 318.9
``clkbuf_2_0__f_clk``       2,642    243.7 to 265.8          267.0 to 296.9          260.7 to 291.1
``clkbuf_leaf_0_clk``       4,058    243.8 to 265.7          250.5 to 282.4          244.8 to 278.2
``clkbuf_2_1_0_clk``        916      248.0 to 263.9          248.0 to 284.2          244.6 to 280.2
==========================  =======  ======================  ======================  ======================

The builder's view is ``4_cts.odb`` with the 40 loads hung after the tree
taken off again: the 34 SRAM gate clock pins, the five pair buffers of the
compact hook and the sensor buffer. It gives 22.0 ps, against the
builder's own 22.2 ps.

The hooks load eight more nets in the same way. The compact hook
(``flow/compact/post_cts.tcl``) fed four of its pair buffers from the west
trunk ``clknet_2_0__f_clk``, up to 118 um away, and the fifth (``btb0_lo``)
from ``clknet_leaf_0_clk``. The six largest changes are:

========================  ===========  ==============  ==============  ==============  ============================
net                       driver       load (fF)       delay (ps)      slew (ps)       hung after the tree
========================  ===========  ==============  ==============  ==============  ============================
``clknet_2_2__f_clk``     BUFx8        7.6 to 81.4     38.6 to 77.4    21.9 to 142.9   gates of five BTB SRAMs
``clknet_2_0__f_clk``     BUFx12f      28.0 to 62.9    34.4 to 45.4    38.3 to 78.5    four pair buffers
``clknet_leaf_2_clk``     BUFx12f      14.6 to 42.5    28.1 to 40.8    22.8 to 56.7    gates of base, tage4_hi
``clknet_leaf_6_clk``     BUFx12f      20.2 to 38.7    31.0 to 42.1    28.3 to 50.5    gates of tage2_lo
``clknet_3_3__f_clk``     BUFx12f      14.6 to 42.3    26.4 to 32.2    22.7 to 54.9    gates of tage1_hi, tage2_hi
``clknet_leaf_0_clk``     BUFx12f      27.7 to 41.2    35.0 to 38.1    37.3 to 53.3    pair buffer of btb0_lo
========================  ===========  ==============  ==============  ==============  ============================

Each row goes from the builder's view to the saved tree stage, with
placement parasitics. The other three nets (``clknet_leaf_14_clk``,
``clknet_leaf_9_clk`` and the sensor buffer's ``clknet_6_3__f_clk``) add
6 to 8 ps to their drivers. The pair buffers stretch the west trunk from
80.8 to 211.5 um (HPWL), and it routes to 286 um.

The gate hook chooses each net from arrivals that it measured before any
gate was hung, and a pass moves a late pair to a net that arrived earlier
in that measurement. Because the SRAM pins are due 50 ps ahead of the
flops, those nets sit high in the tree. No pass sees the delay that its
own load adds to the net's driver.

Latest flop, stage by stage
---------------------------

The latest flop after routing is
``u_shadow_btb.gen_entry[10].target_word[28]`` at (167.1, 42.5) um, in the
east channel beside ``btb3_hi``. On the saved tree stage the latest were
the flops of ``u_shadow_btb.gen_entry[6]``, north-east of the centre (x 120
to 134 um, y 78 to 101 um). Within the east subtree the flops spread only
19 to 20 ps, so the late end is that whole subtree rather than one corner.
The earliest is ``u_shadow_buffer.gen_entry[27].id_word[2]`` at (94.4,
12.6) um, on the ``clkbuf_2_1_0_clk`` branch. That branch carries no added load on its way
to this flop, and the flop arrives at 248.0 ps in the builder's view and in
the saved tree stage, and at 244.6 ps routed.

Rising arrivals at SS with derates set aside, as the targets check takes
them. Cell delay, then output slew, in ps, with the wire delay ahead of
each cell:

====================================  ===================  ===================  ===================
stage                                 builder's view       tree stage, saved    routed, SS SPEF
====================================  ===================  ===================  ===================
``clkbuf_0_clk`` BUFx12f              9.9 + 22.0 / 14.6    9.9 + 22.0 / 14.6    9.2 + 21.5 / 14.6
``clkbuf_1_0__f_clk`` BUFx12f         3.0 + 29.1 / 43.5    3.0 + 29.1 / 43.5    3.2 + 28.3 / 42.7
``clkbuf_2_2__f_clk`` BUFx8           9.7 + 38.6 / 21.9    9.7 + 77.4 / 142.9   9.1 + 73.2 / 139.8
``clkbuf_leaf_17_clk`` BUFx12f        1.1 + 26.6 / 28.9    10.1 + 41.5 / 32.9   11.3 + 40.8 / 32.6
``gen_entry[10]`` clock gate ICGx1    2.9 + 37.2 / 42.0    3.0 + 38.0 / 42.1    2.7 + 37.6 / 41.1
``clkbuf_0__12415_`` BUFx12f          0.4 + 32.3 / 35.4    0.4 + 32.3 / 35.4    0.3 + 32.3 / 36.0
``clkbuf_leaf_4__12415_`` BUFx8       6.2 + 41.9 / 32.2    6.2 + 41.9 / 32.2    6.7 + 40.9 / 30.4
wire to the flop                      1.3                  1.3                  1.8
arrival at the flop                   262.2                325.7                318.9
====================================  ===================  ===================  ===================

Of the 63.5 ps that this flop loses between the builder's view and the
saved stage, 38.8 ps are in the east trunk's driver, 9.0 ps in its
longer net and 14.9 ps in the leaf buffer, which receives the slow edge.

Route, repair and the rest
--------------------------

* Route. The trunk nets route under the flow's clock rule (``CTS_NDR_0``,
  double width and spacing), mostly on M6 and M7. ``clknet_1_0__f_clk``
  (root to the free slot) takes 171.2 um for an HPWL of 141.3 um (M6
  76.0 um, M7 93.2 um), and ``clknet_2_2__f_clk`` 104.2 um for 71.2 um (M6
  41.5 um, M7 50.8 um). The routed wire is faster than the estimate at
  M5: the late flop goes from 325.7 ps to 318.9 ps and the spread from 79.0
  to 74.2 ps. On the global routes the estimate is 84.8 ps. No detour on
  the branch carries the spread. The wire into the free slot costs 9 to
  10 ps (15.8 ps on the global-route estimate), about what the wire to the
  sibling ``clkbuf_2_1_0_clk`` costs (11.4 to 11.7 ps).
* Repair. From ``4_cts.odb`` to ``6_final.odb`` no tree cell changed size
  or fanout, and none was added or removed. In placement after global
  routing 39 tree cells moved, none by more than 3.1 um. The timing
  repair inside the tree stage inserts its hold buffers on data pins, and
  no cell other than the builder's buffers and the clock gates drives a
  clock net.
* Load. The spares add no tree load. No clock net reaches a spare cell in
  the final DEF, because the clock pins of the spare flops are tied low.

Trials on the tree stage
------------------------

Each trial changed ``4_cts.odb`` in memory and timed it with placement
parasitics. Nothing was legalized or written back.

========================================================  ==============  ===================
trial                                                     flop spread     east subtree (ps)
========================================================  ==============  ===================
as saved                                                  79.0 ps         307.4 to 327.0
the ten gate pins off the east trunk                      52.4 ps         not the late end
the 40 late loads off the tree (builder's view)           22.0 ps         244.5 to 265.3
east trunk driver BUFx12f, loads kept                     49.7 ps         278.8 to 298.3
the ten gate pins behind a BUFx12f of their own, fed      49.2 ps         248.8 to 269.6
from ``clknet_1_0__f_clk`` in the free slot
as above, and the five pair buffers off the tree          40.2 ps         248.8 to 269.6
========================================================  ==============  ===================

With their own buffer the five east SRAMs arrive at 182 to 188 ps,
against the hook's 217 ps. A hook built this way still needs its passes
to trim them, and then stays within the domain's 80 ps, which counts each
SRAM pin 50 ps later.

Proposed fix for the next outline
---------------------------------

The derivative's macros (8.36 x 28.0 um) shorten the columns. The gate
clock pins keep their load (about 6 fF each at SS, 34 of them), and the
SRAM pins stay due 50 ps ahead of the flops. The same hooks would
therefore put them high in the tree again. Shorter columns bring more trunk drivers within the
hook's 60 um search. The fix belongs in the hooks that hang loads after the
tree, not in the builder's settings or in the routing:

* The SRAM gates get a branch of their own. For each group of gates one
  clock buffer is placed at the group, and its input joins the level-1 or
  level-2 net at its driver, so that a trunk net takes one pin and a short
  stub. The buffer carries the long wire. No gate and no pair buffer is
  hung directly on a net above the leaf level.
* Every net that a hook loads is held to a budget of added load, about
  10 fF or one pin for a net above the leaf level. The compact hook's feed
  search falls from 120 um to about 40 um, the span of a leaf net.
* The hook times the tree again after each move, with
  ``estimate_parasitics -placement``, and takes arrivals from that. Today
  the arrivals it uses date from before any gate was hung.
* The tree stage reports the spread of the flops alone by the timer, with
  derates off, as the targets check does. It fails when that spread
  exceeds the 60 ps asked of the builder. ``report_clock_skew`` at the end
  of the stage mixes in the gate pins (195.7 ps of setup skew in the
  stage's final report of release 1.6) and hid the 79.0 ps.

Upsizing the east driver alone recovers about half (49.7 ps). The branch
through the free slot is no worse in wire than its siblings, so we see no
case for a keep-out in the slot, for another clock layer or for a wider
rule.

What was run and what was not
-----------------------------

* One script of OpenROAD commands (``read_db``, ``read_sdc`` of the stage,
  ``set_propagated_clock``, the platform's RC with ``set_wire_rc -clock
  -layer M5`` as the tree hook sets it, ``estimate_parasitics -placement``
  or ``-global_routing``, or ``read_spef``, ``unset_timing_derate``,
  arrival and slew by ``get_property``, load by ``report_net``) ran in the
  layout tool with 4 threads. It covered ``4_cts.odb``, ``5_1_grt.odb``,
  and ``6_final.odb`` with the flow's ``6_final.spef`` and with sign-off's
  ``SS.spef``, at SS only. The script, the trial edits and the small
  Python tables are in the scratch folder ``build/tree_study``.
* The routed figures match the check's log within 0.1 ps (74.2 ps here
  against 74.3 ps, 11,089 flops in both). The flow's own SPEF gives
  74.1 ps. The check itself was not run again.
* The tree stage keeps no database from between the builder and the hooks.
  The builder's view is therefore reconstructed by taking the hung loads
  off, as in the trials.
* Not run: the fast corner, a tree stage rebuilt with changed hooks, and
  any routed trial. The trial buffer was placed without legalization. The
  trial figures rest on placement parasitics, which in this release ran
  about 5 ps pessimistic at the late end.
