Layout of the 40-entry netlist to global route
==============================================

Synthesis moved to ``SHADOW_DEPTH`` 40 (45,110 cells, 11,164 flops), and we
ran the flow again from the floorplan with the SRAM clock target taken from
the flops (mean arrival less 50 ps). The core grew to 194.4 x 120.15 um, and
the floorplan check passed on every rule again.

Placed, setup met at SS by 59.5 ps with the real ``constraints/func.sdc``.
The worst register endpoints are the shadow buffer search results
(``u_shadow_buffer.found_ctr``, ``found``) and the speculative history, all
logic depth as in the first run. After the tree, setup met by 38.0 ps and
hold by 21.5 ps at SS and 4.3 ps at FF (hold margin 5 ps). The register tree
spans 241 to 271 ps, the SRAM pins 194 to 226 ps and the sensor 280 ps.

Global routing overflowed east of the western SRAM group::

  [INFO GRT-9038] Overflow: 1508 tracks on 1474 gcell edges
  [INFO GRT-9011] Tightest area (61.6, 77.5) (63.8, 79.8) um: 109% of what detailed routing can fill
  final, after repair: 179 tracks on 153 gcell edges, all at x 40 to 100 um, y 40 to 100 um

The congested edges carry 1,701 nets, of which only 15 touch an SRAM pin.
Their drivers are mostly AND2, AO32 and OR5 cells with a median span of
20 um, and the flops there are per-ID records (374) and shadow buffer entries
(97): the record read multiplexers of the execute port. The cell density in
that area is 40 to 60%, no higher than the centre of the core. So the
overflow comes from the wiring of wide multiplexers, not from cells packed
too tightly or from the SRAM pin channels, which stayed clear.

The router held back 45% of M2, 35% of M3 and 20% above, while the placer
judged congestion with the platform's 25% on every layer, so the two disagreed
about where room was left.
