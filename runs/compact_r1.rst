Compact grade, run 1
====================

The first layout of release 1.6: the low-power grade's netlist in the
compact outline (core 177.120 x 109.080 um, 65.30% at the floorplan, die
181.440 x 113.400 um), with release 1.4's macro arrangement and a pin plan
scaled from release 1.4's along every edge. The flow is the low-power
grade's with the hooks of ``flow/compact/``. It ran beside the review of
the plan.

Port buffers
------------

The first try stopped at the tree step::

  [ERROR FLW-0955] 1 ports meet logic without a buffer or inverter: axi_rst_n

The timing-driven repairs inside global placement (not virtual in this
flow) had removed the port buffer of ``axi_rst_n`` and hung an inverter, a
NOR2 and both synchroniser flops on the port net. In release 1.4 the same
buffer survived (``input87``, sized to BUFx6f). The grade's placement hook
(``place.tcl``) now buffers the ports itself, before global placement, and
holds each port net and its buffer from then on (555 ports), with the flow's
own port buffering off. Its first version ran before the flow's
``set_dont_use`` and picked HB1xp67, a cell the flow does not use, and held
nothing, since it looked for BUF cells; the dont-use list now comes first.

Global route
------------

Global routing left 95 tracks of overflow, 93 of them on M6 and one each
on M2 and M4, one track at a time on gcell edges at x = 38 to 58 um (the
west inner and middle columns and the core beside them) and x = 140 to
160 um (the east inner and middle columns), y = 5 to 100 um::

  M6              321817        153661           47.75%             1 /  0 / 93
  Total          2399611        893553           37.24%             3 /  0 / 95
  [INFO GRT-9011] Tightest area (149.3, 70.7) (151.6, 73.0) um: 97% of what detailed routing can fill

These are the double columns of review row C-2, where M6 is the only
horizontal layer over the SRAMs. Usage is 37.2% against release 1.4's 32.1%,
as the plan expected. With at most one track on any edge and no area over
100%, the overflow was left to the detailed router, which ended with no
violation after its fifth iteration.

Sign-off and own checks
-----------------------

``signoff run signoff/bpu_compact.toml`` passed 29 checks and failed only
``record``, since the configuration had no row in the run table yet. Its
figures: setup +54.6 ps at SS, hold +11.0 ps (FF, ``shift``), power
71.739 mW, IR drop 0.86%, cell area 8,621.3 um2, wire 518,017 um. The spares
plan check passed (28 groups, 1.04% of the cells, worst distance 23.18 um).

Two own checks failed:

* The clock tree check: ``clk`` skew 120.2 ps against 80 ps, with each SRAM
  pin counted 50 ps later. The SRAM pins spread from 167.9 ps
  (``u_sram_btb2_lo`` rclk) to 288.1 ps (``u_sram_btb0_lo`` wclk). At the
  tree step the hook had left ``btb0_lo`` and ``btb1_lo`` 94 ps late
  (307 ps against 212.6 ps): within 60 um of their gates, at the top of the
  east outer and middle columns, every tree net arrived at 215 ps or later.
  The flops spread from 236.6 to 317.5 ps, the latest in the north-east
  corner above the east columns, at the end of a branch through the free
  slot of the east inner column.
* The LEF read-back of the views: the west pins were 0.640 and 0.704 um
  apart and ``droop_alert`` 1.084 um off the sensor's alert pin. The plan
  had scaled the west pins too, against the rule of section Pins.

The worst IR drop, 0.86% (6.0 mV on VDD, 0.42% in release 1.4), sits at
(140.9, 53.7) um in the free slot of the east inner column between
``u_sram_btb2_hi`` and ``u_sram_btb2_lo``, where the tree step put the root
buffers of several gated trees. It is under half of the 2% limit.

Fixes for run 2: the west pins keep release 1.4's pitch with ``droop_alert``
at the alert pin's height (``pins.py``).
