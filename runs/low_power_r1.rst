Low-power grade, run 1
======================

The first layout of release 1.4, after the review of its plan. The flow is
the 950 MHz grade's at 1.176 ns with the hooks of ``flow/low_power/``: the 34
SRAM clock gates sized to ICGx8DC and fixed beside their pins before global
placement (``gates.tcl``), their clock pins held back from the tree builder
and hung on the register tree after it in pairs (``cts.tcl``,
``post_cts.tcl``), and release 1.2's spare plan (``spares.tcl``). It took
three tries of the flow before a database went to sign-off, each judged at
the tree step, and took about two minutes each to global route.

Try 1: spares
-------------

Placement stopped in the spares hook::

  [ERROR FLW-0963] spares: group g24 finds no free sites near its anchor

Group g24's anchor, the centroid of one cluster of tag-compare hits, fell at
(50.09, 48.61) um, inside the west inner column's ``u_sram_tage3_hi`` and
its halo, since the cluster's hits lay on both sides of that SRAM. The 950
MHz grade's hook searches 3.2 um around an anchor. The grade's own copy
searches 10.8 um when the first search finds nothing, and g24 was packed at
(53.57, 48.33) um, beside the SRAM's east edge. The plan check then gave 29
whole groups, 32 of 32 tag hits served and 22.83 um at worst.

Try 2: gates on far nets
------------------------

The tree step hung every pair, but its arrivals at the SRAM pins spread from
150 to 494 ps against a target of 226 ps. Release 1.2's choice of a net (the
nearest driver among the nets whose arrival lies within a window of the
wanted one, the window widening until one qualifies) took ``u_sram_base``'s
pair onto ``clknet_0_clk``, driven 117 um away by the root buffer, which
gave the gates 283 ps of slew, and the passes moved other pairs onto leaf
nets whose branches the long wires had delayed (``clkbuf_leaf_248_clk`` at
403 ps at its input). The fixed gates cannot move towards their net as
release 1.2's buffers could in legalization. Restricting the choice to nets
driven within 20 um (an intermediate try) left most pairs on the leaf nets
beside the SRAMs, whose arrivals put the pins at 284 to 357 ps.

Try 3: arrival and distance
---------------------------

A pair now takes the net, among those driven within 60 um, that minimises
the error of its driver arrival plus 0.4 ps a micron against the wanted
arrival, with another 0.4 ps a micron counted against it. The pins came to
212.6 to 247.6 ps at the tree step's estimate, and the read and write pins of
each SRAM within 2.0 ps of each other (review row L-1). This database went
on to routing and sign-off.

Global routing left 21 tracks of overflow, one track on each of 21 gcell
edges of M6 (x 161.3 to 170.4 um, y 47.9 to 65.0 um, the congestion
report's boxes), over the east middle BTB column (``u_sram_btb3_hi`` and its
neighbours, x 161.9 to 170.3 um) up to its pin edge, where M6, the layer of
the east pins, also crosses the SRAMs. We left these to the
detailed router, which ended with no violation, and sign-off's routing check
passed.

Sign-off
--------

``signoff run signoff/bpu_low_power.toml --record`` (10.5 minutes) ended::

  SIGNOFF PASS bpu_low_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=======================================  ==============  ==============
figure                                   release 1.2     run 1
=======================================  ==============  ==============
power at TT, workload window (mW)        124.537         71.769
SRAM clock pins (mW)                     77.772          25.268
setup, SS (ps)                           +39.7           +86.6
hold, SS / FF (ps)                       +39.8 / +13.7   +18.5 / +9.3
worst gate enable setup SS / hold FF     none            +264.6 / +87.3
insertion at flops / SRAM pins (ps)      283.9 / 216.1   306.1 / 229.2
skew in ``clk`` (ps)                     51.4            61.3
clock slew at TT (ps)                    29.9            25.3
SLVT share                               12.67%          11.81%
IR drop                                  0.90%           0.42%
placed cells                             54,136          53,775
cell area (um2)                          8,633.1         8,609.1
=======================================  ==============  ==============

Figures of run 1 are sign-off's and the project's own checks on its
database (``make targets`` with the grade's folders; insertion and skew
count the SRAM pins 50 ps later). The annotation of the gated pins shows
the saving that review row L-2 asked to see: each read pin in use toggles
1.4229e9 times a second (2,008 edges in the window) and the BTB ``hi``
read pins not at all, as the plan's count says. The power figure is 0.06 mW
under the plan's expectation of 71.829 mW. The worst setup is
``flush_valid`` into an ID record's clock gate (+86.6 ps), and the worst
hold is +9.3 ps at FF in ``shift``, from ``scan_in[6]`` to a shadow BTB
flop's scan input, and +14.1 ps at FF in ``func``, inside an ID record's
checkpoint word (``checkpoint_word[49]`` to ``[46]``'s scan input).

Power by the plan's groups (``make power-groups``)::

  power at the typical corner (mW)     release_1.2     low_power
  SRAM clock pins                           77.772        25.268
  other SRAM pins and SRAM leakage           2.226         2.233
  SRAM and sensor allowance                 34.400        34.400
  clock tree                                 2.679         2.263
  registers and clock gates                  4.139         4.317
  other logic                                3.201         3.172
  leakage of the standard cells              0.120         0.115
  total                                    124.537        71.769
  of which SRAM clock gates                  0.000         0.194

The project's own checks on this database all passed: targets, the spares
plan, scan shift through all 16 chains, the four-state check, the bench with
assertions (12 of 12), both equivalence steps, the STATUS read-data proof
and the power groups. The floorplan check first failed on chain 4, which
its pattern of buffers and inverters read as broken where repair had put a
clock inverter (``CKINVDCx16``) on the output of
``u_id_table.flush_stage_valid``, a flop at the chain's step 671. The
grade's own copy of the check follows clock inverters too, passes with 16
chains and 11,176 flops, and fails on a copy with one scan input cut (15
chains, 396 flops on no chain).

Run 1 met every target, so it is the grade's layout and no second attempt
followed.
