Clean rebuild with the record of figures
========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 66eb09c,
with an empty build folder: synthesis, the whole layout to GDS, the sign-off
command, then the project's own checks. The layout came out equal to layout
r18 in every figure (setup slack 0.07742 ns, hold slack 0.003838 ns, 53,400
placed cells, 551,061 um of wire, 124.87 mW), so the flow rebuilds its result
from committed files.

::

  PASS  slack        36 of 36 items passed, 203 s
  PASS  drc          3 of 3 items passed, 446 s
  PASS  ir           3 of 3 items passed, 586 s
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row bpu:record: remove the row
          note: 15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL bpu (not signed off): 28 passed; failed: record
  TARGETS PASS

Twenty-eight checks passed; frozen, antenna (no ASAP7 rules), rebuilt, levels
and faults had nothing to judge. The one failing line was the pending row
for ``record``, which this very run answered by writing ``runs/signoff.csv``.
The row was removed and the file committed. The four-state check and the
scan shift simulation of the routed netlist passed after the command.

A whole run on the same layout at commit e897139, with nothing pending and
``runs/signoff.csv`` in place, ended::

  SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
