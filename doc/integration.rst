Integration notes
=================

``bpu`` is a flat hard block for the core's front end. It sits between fetch
to its north and the execute and retire logic to its south, takes its control
bus from the west, and carries the power team's droop sensor. The die holds 64
cores, so 64 copies of this block. This note lists what the chip team must
provide and what the block promises. Port-level behaviour is in the
elaeagnus-bpu interface document.


Outline and pins
----------------

The block is a rectangle of 198.828 x 124.470 um (24,748 um2, 1.597 to 1),
with the core (194.508 x 120.150 um) 2.16 um inside each edge. The outline was
frozen with the RTL and no longer follows the netlist. Figures in this note
come from the release run (``release_1_0``) and the read-back of its hand-off
views, unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 10 20

   * - edge
     - ports
     - layer
     - pins
     - faces
   * - north
     - ``fetch_*``, ``pred_*``, and ``clk`` and ``rst_n`` within 6 um of the
       centre
     - M5
     - 176
     - fetch (adjacent)
   * - south
     - ``exe_*``, ``commit_*``, ``flush_*``
     - M5
     - 283
     - execute and retire
   * - west
     - ``s_axi_*``, ``droop_alert``, ``axi_rst_n``, 0.704 um apart;
       ``droop_alert`` at y = 60.176 um, beside the sensor
     - M6
     - 115
     - control bus, clock stretcher
   * - east
     - ``scan_*``
     - M6
     - 34
     - test

* The block uses M2 to M7 for signals and M8 and M9 for its supply mesh. The
  LEF abstract blocks M1 to M8 over the whole block and M9 everywhere except
  over the supply pins, so nothing may be routed across it.
* The 17 SRAMs are ``fakeregfile_128x64`` abstracts and the sensor is the power
  team's macro. The block's GDS holds their outlines only, and the chip merge
  must supply their layouts.


Clocks
------

* ``clk`` enters at the north centre. Inside the block every flop and the
  sensor's clock pin are reached by at most 350 ps after the pin, the SRAM
  clock pins by 300 ps (we assume 50 ps inside each SRAM), and the AXI-domain
  flops by 420 ps, with skew within 80 ps. The fetch and decode neighbours are
  built to the same 350 ps, and the paths between them are budgeted as
  balanced, so the chip tree must deliver ``clk`` to our pin at the same time
  as to theirs.
* As built, the latest flop is reached by 278.4 ps at SS, the AXI-domain
  flops by 251.6 ps, the SRAM pins by 210.7 ps and the sensor by 252.3 ps,
  with 50.5 ps of skew on ``clk`` (the SRAMs' assumed 50 ps inside included)
  and 2.1 ps on ``axi_clk``. The SRAM figure rests on the SRAM's typical-only
  view and is an estimate.
* At the port registers, which the neighbours balance against, the mean clock
  arrival and the skew around it are:

  ======  ==============  ==============  ==============  ==============
  corner  ``clk`` mean    ``clk`` skew    ``axi_clk``     ``axi_clk``
                                          mean            skew
  ======  ==============  ==============  ==============  ==============
  SS      247.8 ps        21.8 ps         246.7 ps        1.4 ps
  TT      177.8 ps        21.2 ps         178.1 ps        1.5 ps
  FF      139.6 ps        21.5 ps         140.5 ps        1.5 ps
  ======  ==============  ==============  ==============  ==============

  The Liberty models carry the same tree: at 20 ps of input slew on ``clk``
  their registers are clocked 148.9 to 255.5 ps after the pin at SS, 114.5 to
  187.8 ps at TT and 94.5 to 154.0 ps at FF.
* ``axi_clk`` is made inside the block by dividing ``clk`` by two with a clock
  gate. Its edges are the ``clk`` edges that end a cycle with ``s_axi_phase``
  at 1. The AXI master must run on ``clk`` and act only at those edges, for
  instance with ``s_axi_phase`` as its enable. ``s_axi_phase`` is registered
  on ``clk`` and valid at the pin 705.6 ps (60% of the period) after the mean
  clock arrival.
* While both resets are asserted together, ``axi_clk`` follows ``clk`` and
  ``s_axi_phase`` reads 0. The phase restarts when either is released, so the
  master must not keep its own count of the phase across a reset, and must
  offer no transfer while ``axi_rst_n`` is asserted.
* In scan shift ``clk`` runs at 10 ns, and ``scan_mode`` at 1 opens the
  divider gate so the AXI flops shift on ``clk``. ``scan_mode`` and ``scan_en``
  must be 0 in functional use.


Resets
------

Both resets are asynchronous, active low, and synchronised inside the block.
Their bound is one ``clk`` period from the pin to the first synchroniser stage.

* At power-up, assert ``rst_n`` and ``axi_rst_n`` together for at least 8
  ``clk`` cycles with ``clk`` running. Five are needed: two edges for the
  ``clk`` synchronisers to see both resets, then two for the AXI synchroniser
  and one for the AXI registers, since ``axi_clk`` follows ``clk`` while both
  are seen. The two may then be released in either order.
* After ``rst_n`` is released, the block clears its tables for 128 cycles and
  both ``fetch_ready`` and ``commit_ready`` come up 129 ``clk`` edges after the
  first edge that samples ``rst_n`` high. Fetch and retire simply wait for the
  readies.
* The core reset may be applied alone. The AXI port keeps working and ``CTRL``
  and ``TRIM`` keep their values, while ``STATUS`` reads 0x0000_0002 and the
  counters read 0.
* The AXI reset may be applied alone. Predictions keep flowing, but ``CTRL``
  and ``TRIM`` return to 0x3 and 0x80, so software must write them again.


Fetch obligations
-----------------

* Offer one lookup a cycle with ``fetch_valid``. A request that has not
  transferred may be changed or withdrawn.
* Every accepted lookup gets a prediction five cycles later, unless a flush
  intervenes. Fetch discards predictions for lookups it has already abandoned.
* Set ``fetch_redirect`` on the first lookup after a flush, and on the first
  lookup after any prediction whose ``pred_target`` is not the next sequential
  block (a taken branch, or a not-taken branch below slot 7). Without it the
  block treats the new path as off-path and does not train its history from
  it.
* ``fetch_ready`` stays high across flushes, so the first lookup of the new
  path can transfer in the cycle after ``flush_valid``. Fetch must therefore
  see ``flush_valid`` in the same cycle as the block, and offer in that next
  cycle only the new path's first lookup, with ``fetch_redirect``, or
  nothing. A lookup that was accepted in the flush cycle itself is dropped
  and is offered again only if it belongs to the new path.
* ``fetch_ready`` also falls while 63 IDs are outstanding, which happens only
  when retire stops sending beats.


Retire and execute obligations
------------------------------

* Send one commit beat for every retired ID, in program order, with
  ``commit_branch`` at 0 when the block ends without a branch. A beat also
  frees every older ID, including those of lookups that fetch abandoned.
* Return ``pred_meta`` unchanged as ``commit_meta``. The main tables are
  written from it and from the beat's fields, with no read.
* ``commit_ready`` is low only during reset, the initialisation pass and the
  clear and refill of a predictor barrier.
* Send no beat for an ID whose lookup fetch discarded once a predictor
  barrier has been requested. The drain of the barrier waits only for the
  youngest on-path ID.
* ``flush_id`` must name an outstanding ID or the most recently committed one.
* Send at most one execute resolution for each branch, only for IDs that are
  outstanding. After a flush, send none for an ID after ``flush_id`` later
  than the next cycle, and none at all for a branch of ``flush_id`` above
  ``flush_slot``. The block cannot tell such a late resolution from one for
  the lookup that reused the ID, or from a branch below ``flush_slot``.


Predictor barrier (release 1.1)
-------------------------------

Release 1.1 adds a predictor barrier, made as an ECO on the routed block of
release 1.0: the pins, outline, floorplan, power grid and every released
cell's place are unchanged. Software clears every piece of trained state, the
17 macros included, by writing 1 to ``CTRL[2]`` (offset 0x004, byte lane 0),
and polls ``STATUS[2]`` (``barrier_busy``, offset 0x008) until it reads 0. The
same write sets ``predict_en`` and ``shadow_en`` from bits [1:0]. The
counters, ``alert_seen``, ``CTRL`` and ``TRIM`` keep their values.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - phase
     - ``clk`` cycles
     - ports
   * - request
     - r+1
     - a lookup can still transfer
   * - drain
     - r+2 to d
     - ``fetch_ready`` low; beats, flushes and resolutions as usual
   * - clear
     - d+1
     - ``fetch_ready`` and ``commit_ready`` low, flushes and resolutions
       ignored
   * - refill
     - d+2 to d+129
     - both readies low, the initialisation pass rewrites the macros

r is the ``clk`` cycle ending with the ``axi_clk`` edge at which the write
takes effect, and d the first cycle from r+2 on with no lookup in the
pipeline and the youngest on-path ID retired. With nothing to retire the
barrier takes 132 cycles, 155 ns at 850 MHz, from the write's edge to the
first edge at which a lookup transfers again. The drain lasts as long as
retire takes to commit the branches on the predicted path, and the core must
go on committing them while ``fetch_ready`` is low. A core reset ends a
barrier; an AXI reset does not. The interface document gives every case.

Figures that moved with the ECO, from the sign-off run of each release on one
machine (``eco_r1_barrier``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack at SS (``flush_valid`` to the history)
     - +24.8 ps
     - +23.2 ps
   * - ``axi_clk`` insertion, max, and skew
     - 257.3 / 2.6 ps
     - 257.7 / 2.9 ps
   * - IR drop on VDD
     - 0.501% (3.51 mV)
     - 0.511% (3.57 mV)
   * - cells placed
     - 53,467
     - 53,556 (89 added)

Hold slack, the ``clk`` tree, the alert delay, the keep-outs and the drop on
VSS and ``VDD_SNS`` did not move beyond 0.1 ps or 0.01%. In the models,
commit and flush setup at SS has 13.9 ps to spare (14.3 ps on release 1.0),
and the alert bound is 115.6 ps at SS (115.5 ps). The power at TT over a
window of steady traffic is 124.5 mW. The hand-off views of ``make views``
are now those of the ECO's database.


Sensor
------

* ``VDD_SNS`` is the sensor's own supply at core voltage. It comes from two
  dedicated M9 pins over the sensor, which stands in the west channel of the
  block at mid height (outline from 16.56, 56.16 to 28.56, 66.16 um), and no
  standard cell is connected to it. The chip grid must bring ``VDD_SNS`` to
  those pins from a source shared with no standard cell.
* ``droop_alert`` is the sensor's alert through one buffer, with no register,
  and reaches the port within 120 ps of the sensor pin (38.2 ps at SS,
  measured on the routed block). It is meant for the core's clock stretcher,
  which takes it without a clock, so it has no hold requirement. The Liberty
  models bound it at 115.5 ps (SS), 81.1 ps (TT) and 62.4 ps (FF).
* Keep-outs around the sensor: M1 to M4 are blocked over it, and no cell
  stands within 2 um of it (the nearest at 2.004 um). It stands 3.85 um from
  the tagged-table compare logic that it tracks. Inside the block the chip
  may route nothing anyway.
* The trim comes from the ``TRIM`` register (0x80 after an AXI reset). The
  block counts alert edges in ``ALERTS`` and keeps a sticky ``STATUS``
  bit for software.


Power
-----

* Supplies ``VDD``, ``VSS`` and ``VDD_SNS`` are pins on M9. The VDD and VSS
  straps are 1.6 um wide on an 8 um pitch across the whole block, and the chip
  grid should meet them along their length.
* Static IR drop inside the block, from those pins with ideal supplies and
  2.0 mW for each SRAM and 0.4 mW for the sensor, is 0.50% on VDD (3.5 mV),
  0.90% on VSS (6.3 mV) and 0.16% on ``VDD_SNS`` (1.1 mV), against the 2%
  that the specification gives each rail. The chip grid's own drop comes on
  top, so the chip's budget must leave the block its 0.9%.
* Sign-off estimates 124.2 mW at TT over the workload run, about 177 mA on
  VDD at 0.70 V, of which the 17 SRAMs take 34 mW. ``VDD_SNS`` carries the
  sensor's 0.4 mW (0.571 mA). Both rest on the assumed SRAM and sensor power
  and are estimates.


Base-table mode and spare cells (release 1.2)
---------------------------------------------

Release 1.2 puts 29 groups of spare cells into the base of the routed block
and then makes its first change in metal alone on them. The pins, outline,
floorplan, power grid, every cell's place and the wiring from M5 up are those
of the spares base, so only the masks of M1 to M4 and the vias V1 to V3
change against it (``runs/metal_eco.rst``).

Software reads ``CTRL[3]`` (``base_only``, offset 0x004, byte lane 0) back as
written and 0 after an AXI reset. At 1 every lookup misses in the four
tagged tables and predicts from the base table, while commits go on training
every table. A write of ``CTRL`` writes bits [3:0] together, so a driver
changes one field by read-modify-write. ``CTRL[31:4]`` reads 0, and a write of
1 to bit 3 that reads back 1 tells the driver that the mode is present.

Spare cells for a later fix:

* ``make views`` writes ``spares.csv`` beside the other views, one line a
  spare (instance, cell, lower left corner in um, group, used). Release 1.2's
  change uses 48 of the 551 spares and marks two more as shut in. Each group
  holds two NAND2, two NOR2, INVx1 and INVx4, BUFx2 and BUFx4, two AO21, two
  OA21, an AO22, an XOR2, two HB1 hold buffers, an SDFHx1 scan flop and a
  free TIEHI and TIELO, all RVT. Every placed cell lies within 25 um of a
  whole group.
* Take the nearest unused spare of the kind needed. Move only the inputs the
  fix uses off the group's tie net, connect the output, and leave the other
  inputs on the tie net (an AO21 with B low or an OA21 with A2 low is an
  AND2). An OA21 with both A inputs on one net needs a jumper beside B, which
  the router could not fit.
* A spare flop has its clock pin on the tie net. A fix joins it to the
  nearest leaf of its own clock (the siblings of a flop of that domain, not
  every flop of a module), its scan enable to that leaf's scan enable, and
  its scan input and output into the chain between two flops of the same
  leaf. It is then a new sink of the tree, to be listed as such.
* Route the fix with the procedures of ``eco/metal_route.tcl``: every net
  that the fix does not touch is held, the touched nets are routed on M2 to
  M4, nets with wire on M5 and above keep it, and the held nets over a moved
  spare pin are freed for pin access. Compare the layers with
  ``eco/compare_layers.py``.
* Tie a cell taken out of a path to a group's tie net rather than a free tie
  cell, which sign-off counts as an added cell.

Figures that moved with release 1.2, from the sign-off runs of each database
(``runs/spares_base.rst``, ``runs/metal_eco.rst``):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - spares base
     - metal ECO
   * - setup slack at SS, worst path
     - +23.2 ps (``flush_valid``)
     - +23.2 ps
     - +39.7 ps (``commit_valid``)
   * - ``flush_valid`` trunk, setup at SS and hold at FF
     - +23.2 / +47.9 ps
     - as 1.1
     - +91.6 / +23.7 ps
   * - placed cells
     - 53,556
     - 54,136 (580 spares and ties)
     - 54,136
   * - power over the window of steady traffic
     - 124.530 mW
     - 124.530 mW
     - 124.537 mW

Hold at FF, the clock trees, IR drop and the alert delay did not move
beyond 0.1 ps or 0.01%. The hand-off views of ``make views`` are now those of
the metal ECO's database.


Hand-off views
--------------

``make views`` builds the views from the final routed block, writes them to
``build/handoff/`` and reads each one back once (records in
``build/handoff/readback/``):

=================  ===========================================================
view               contents
=================  ===========================================================
GDS                layout, with the SRAM and sensor outlines to be merged
LEF                abstract with pins, obstructions and supply pins
Liberty            timing models at SS, TT and FF, one corner a session
netlist            final Verilog netlist with the scan chains
SPEF               parasitics extracted from the routed block, one a corner
SDC                the block's constraints in ``func`` and ``shift``
sensor             the sensor's own LEF and Liberty (SS, TT, FF), beside them
spare cells        ``spares.csv``: every spare with its cell, place, group and use
=================  ===========================================================

The read-back of the release run, and again that of release 1.1 in its clean
run, found every signal pin on its planned edge and layer, the supply pins on
M9 only (VDD 27, VSS 28, ``VDD_SNS`` 2, all 1.6 um wide), every component of
the routed DEF in the GDS, and every used port with its arcs. Input
constraints and output delays of the models sit inside the port budgets of the
interface document at every corner; the tightest are commit and flush setup at
SS (14.3 ps to spare, 13.9 ps on release 1.1) and AXI input hold at FF. The
netlist and each SPEF were read by the timer together, with 224 unannotated
drivers that have no load.

The corners are SS (0.63 V, 100 C), TT and FF with the kit's libraries at
each. The SRAM has a typical view only, which serves every corner with 10%
derating each way, so paths through the SRAMs are estimates. No port arc of
the models passes through an SRAM. The Liberty views are written from the
functional constraints without their driving cells, so the chip's own clock
buffer is not counted twice. ASAP7 has one set of extraction rules, so the
three SPEF files are alike.


950 MHz grade (release 1.3)
---------------------------

The 950 MHz grade is a second implementation of release 1.2's function for
the faster bin, at a ``clk`` of 1.052 ns and an ``axi_clk`` of 2.104 ns. Its
outline, pins and pin order are those of the 850 MHz grade, down to each pin
shape, so either grade fits the same slot. Its LEF abstract is the same file
as the 850 MHz grade's, byte for byte (``release_1_3``). Its Liberty models, netlist, SPEF and GDS are its own,
and its SDC (``constraints/950/``) takes the same budgets as percentages of
the shorter period (interface document, Ports). The grade's spares follow
the plan of release 1.2 and are listed in its own ``spares.csv``, since their
instance places differ.

``make views`` builds the grade's views beside those of the 850 MHz grade,
in ``build/handoff/g950/``, and reads them back with the grade's periods.


Low-power grade (release 1.4)
-----------------------------

The low-power grade is a third implementation of release 1.2's function,
at 850 MHz, with a clock gate in front of each SRAM clock pin. It has
release 1.2's outline, pins, pin order and SDC, so it takes release 1.2's
slot in the chip without a change to the chip's constraints, and its ports
behave as release 1.2's in every functional cycle (interface document,
Ports). Its scan chains are its own, stitched from its placement.

* Sign-off estimates 71.8 mW at TT over the workload run, against release
  1.2's 124.5 mW, about 103 mA on VDD at 0.70 V. Of the difference, 52.5 mW
  is the SRAM clock pins, which now toggle only in the cycles of their
  accesses. The figure still rests on the assumed SRAM and sensor power and
  on the SRAMs' typical-only view, and is an estimate.
* Static IR drop inside the block is 0.42% at worst (run ``low_power_r1``).
* In scan shift every SRAM clock runs every cycle, as in release 1.2, since
  ``scan_en`` opens the gates.
* The 950 MHz grade (release 1.3) does not carry the gates, and its power
  stays as released.

``make views`` builds the grade's views in ``build/handoff/low-power/`` and
reads them back at 1.176 ns, with the grade's own ``spares.csv``.

Release 1.5
-----------

Release 1.5 changes only the bench, so chip integration takes the low-power
grade's views of release 1.4 as they are. Its bench patch adds one rule for
the core's test controller, which the interface document now states at
``scan_en``: with ``scan_en`` high every flop shifts and every SRAM clock
runs, so both resets are applied after it falls and before the block is used
again.

Compact grade (release 1.6)
---------------------------

Release 1.6 is the low-power grade's netlist laid out in a smaller outline,
for a chip that places 64 of these blocks. Its ports, their layers and
shapes, the edge of each pin and the order of the pins along each edge are
those of release 1.4, so the chip's netlist and constraints take it in
place of release 1.4. The block's footprint and the places of its pins
change.

* The block is a rectangle of 181.440 x 113.400 um (20,575.3 um2, 1.600 to
  1), with the core (177.120 x 109.080 um) 2.16 um inside each edge. It is
  4,172.8 um2 smaller than release 1.4, 0.267 mm2 on a 64-block die.
* On the north, south and east edges each pin's place along its edge is
  release 1.4's scaled by the new edge length (0.9126 along north and south,
  0.9111 along east) and put on the centre of a track, at least two M5
  tracks apart on the north and south edges and two M6 tracks on the east
  edge. The west pins stand 0.704 um apart as before, from y = 15.760 to
  96.016 um, with ``droop_alert`` at y = 55.888 um, the height of the
  sensor's alert pin. ``clk`` is at x = 91.740 um and ``rst_n`` at
  x = 96.108 um on the north edge, within 6 um of its centre. The pin plan
  is ``flow/compact/pins.txt``.
* The supply pins are M9 straps as before, fewer across the narrower block:
  VDD 25, VSS 26 and ``VDD_SNS`` 2 (27, 28 and 2 in release 1.4).
* The scan chains are stitched from the grade's placement, so their order,
  lengths and the polarity of each ``scan_out`` are its own.

``make views`` builds the grade's views in ``build/handoff/compact/`` and
reads them back at 1.176 ns, with the grade's own ``spares.csv``.

Release 1.6.1
-------------

Release 1.6.1 takes the place of release 1.6 in the same outline, with the
same pin plan, supply pins and pin order, so the chip's floorplan, netlist
and constraints stay as they are. Its scan chains are stitched from its own
placement, and its spare cells are listed in its own ``spares.csv``. Three
behaviours at the ports change, each to what the interface document states:

* A resolution that finds its shadow structure full keeps the older entry
  in program order when two entries share an ID (the higher slot is the
  younger), so a lookup after a flush behind a taken branch can find that
  branch in the shadow BTB where release 1.6 could miss.
* A second barrier request ignored in the refill's last cycle no longer
  holds ``fetch_ready`` low in d+130.
* The RTL's assertions rest from the first scan shift cycle until a core
  reset, so a simulation of the chip that shifts with the resets released
  no longer stops in the block. No gate depends on them.

``make r161-views`` builds the release's views in ``build/handoff/r161/``
and reads them back at 1.176 ns.
