Routability target of global placement
======================================

With the router and the placer on the platform's 25% reserve, we asked the
placer to keep routing demand under a share of capacity
(``-routability_target_rc_metric``; its default is 1.0) and compared three
shares at global route. Each run repeats the floorplan, placement and clock
tree with the seed pinned.

.. list-table::
   :header-rows: 1

   * - target
     - placed wire (um)
     - overflow before / after repair (tracks)
     - setup WNS at SS (ps)
     - hold WNS at SS / FF (ps)
     - cells
   * - 1.0 (run 4)
     - 497,800
     - 147 / 62
     - +17.3
     - +21.2 / +4.9
     - 57,658
   * - 0.9
     - 508,000
     - 26 / 3
     - +27.3
     - +22.1 / +5.1
     - 57,423
   * - 0.85
     - 534,300
     - 3 / 1
     - +26.4
     - +15.2 / +5.1
     - 57,789
   * - 0.8
     - 547,300
     - 1 / 3
     - +17.1
     - +23.0 / +6.0
     - 58,267

At 0.85 the tightest area is at 102% of what detailed routing can fill and no
part of the die is above 100%::

  [INFO GRT-9038] Overflow: 3 tracks on 3 gcell edges, 0 edges short of tracks.
  [INFO GRT-9011] Tightest area (62.7, 60.4) (65.0, 62.7) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.

The last track of overflow comes from buffers that timing repair adds after
global routing, and it moves between runs. We kept 0.85, which costs 7% more
wire than the default and nothing in setup, and went on to detailed routing.
