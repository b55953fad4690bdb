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

The block is a rectangle of 198.72 x 124.47 um, with the core (194.4 x
120.15 um) 2.16 um inside each edge (``layout_r13_final``). The floorplan sizes
it from the synthesized netlist at 54% utilization and 1.6 to 1, so a changed
netlist can change the outline.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - edge
     - ports
     - faces
   * - north
     - ``fetch_*``, ``pred_*``, and ``clk`` and ``rst_n`` within 6 um of the
       centre
     - fetch (adjacent)
   * - south
     - ``exe_*``, ``commit_*``, ``flush_*``
     - execute and retire
   * - west
     - ``s_axi_*``, ``droop_alert``, ``axi_rst_n``
     - control bus, clock stretcher
   * - east
     - ``scan_*``
     - test

* Signal pins on the west and east edges are on M6, those on the north and
  south edges on M5.
* The block uses M2 to M7 for signals and M8 and M9 for its supply mesh, so
  nothing may be routed across it.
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
* As built, the mean clock arrival at SS is 252 ps on ``clk`` and 258 ps on
  ``axi_clk``, with 36 ps of skew (``signoff_r1_first_whole``). The latest
  flop is reached by 272.4 ps, the AXI-domain flops by 262.0 ps, the SRAM pins
  by 210.7 ps and the sensor by 247.9 ps (``layout_r13_final``). The SRAM
  figure rests on the SRAM's typical-only view and is an estimate.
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
* ``commit_ready`` is low only during reset and the initialisation pass.
* ``flush_id`` must name an outstanding ID or the most recently committed one.
* Send at most one execute resolution for each branch, only for IDs that are
  outstanding. After a flush, send none for an ID after ``flush_id`` later
  than the next cycle, and none at all for a branch of ``flush_id`` above
  ``flush_slot``.
  The block cannot tell such a late resolution from one for the lookup that
  reused the ID.


Sensor
------

* ``VDD_SNS`` is the sensor's own supply at core voltage. It comes from two
  dedicated M9 pins over the sensor, which stands in the west channel of the
  block at mid height (outline from 16.56, 56.16 to 28.56, 66.16 um), and no
  standard cell is connected to it. The chip grid must bring ``VDD_SNS`` to
  those pins from a source shared with no standard cell.
* ``droop_alert`` is the sensor's alert through one buffer, with no register,
  and reaches the port within 120 ps of the sensor pin (41.7 ps in
  ``layout_r13_final``). It is meant for the core's clock stretcher, which
  takes it without a clock, so it has no hold requirement.
* The trim comes from the ``TRIM`` register (0x80 after an AXI reset). The
  block counts alert edges in ``ALERTS`` and keeps a sticky ``STATUS``
  bit for software.


Power
-----

* Supplies ``VDD``, ``VSS`` and ``VDD_SNS`` are pins on M9. The VDD and VSS
  straps are 1.6 um wide on an 8 um pitch across the whole block, and the chip
  grid should meet them along their length.
* Static IR drop inside the block is at most 2% on each rail, measured from
  those pins, which is 14.0 mV at the typical 0.70 V. The chip grid's own drop
  comes on top, so its share must be planned separately.
* At 0.70 V the block draws about 70 mA on VDD (an estimate, of which 48.6 mA
  are the 17 SRAMs at 2.0 mW each) and 0.571 mA on ``VDD_SNS`` (0.4 mW). The
  static drop inside the block has not been measured by sign-off yet.


Hand-off views
--------------

``make views`` builds the views from the final routed block and writes them
to ``build/handoff/``:

=================  ===========================================================
view               contents
=================  ===========================================================
GDS                layout, with the SRAM and sensor outlines to be merged
LEF                abstract with pins, obstructions and supply pins
Liberty            timing models at SS, TT and FF, one corner a session
netlist            final Verilog netlist with the scan chains
SPEF               parasitics extracted from the routed block, one a corner
SDC                the block's constraints in ``func`` and ``shift``
=================  ===========================================================

The timing views rest on the SRAM's typical-only model, so their figures are
estimates until a characterised SRAM view replaces it. The Liberty views are
written from the functional constraints without their driving cells, so the
chip's own clock buffer is not counted twice. ASAP7 has one set of extraction
rules, so the three SPEF files are alike. The sensor's own LEF and Liberty
views are in ``views/``.
