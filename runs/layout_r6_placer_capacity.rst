Router capacities in the placer (rejected alone)
================================================

We let global placement read ``flow/global_route.tcl`` (45% on M2, 35% on
M3, 20% above), so that its routability mode judged congestion by the
router's capacities. Alone it made the overflow worse, because the placer
then saw the whole core as tight and swelled cells everywhere::

  [INFO GRT-9038] Overflow: 1106 tracks on 1086 gcell edges
  final, after repair: 406 tracks on 341 gcell edges

With the platform's 25% on every layer (run 4) the two tools agree without
that penalty, and run 7 keeps this hook with those capacities.
