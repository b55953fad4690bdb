Compact grade, run 3
====================

Run 3 is run 2 with buffered SRAM gate pairs (``post_cts.tcl``, a pair more
than 15 ps off target). Five pairs were buffered (``btb0_lo`` 45.9 ps late,
``btb1_hi`` 25.7, ``btb1_lo`` 49.9, ``btb2_lo`` 20.2, ``btb3_lo`` 17.6), and
at the tree step they ended between -13.0 and +12.3 ps of the 210.2 ps
target. Global routing left 145 tracks of M6 overflow over the double
columns, and the detailed router ended with no violation.

``signoff run signoff/bpu_compact.toml --record`` ended::

  SIGNOFF PASS bpu_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +71.0 ps, hold +6.9 ps, power 71.759 mW, cell area 8,567 um2 and
wire 514,530 um. The targets passed (``clk`` skew 62.8 ps, SRAM pins up to
221.3 ps, alert 28.0 ps, SLVT 10.21%), as did the floorplan check and the
spares plan check (28 groups, 1.05%, 23.09 um).

The read-back of the views failed on the SS Liberty model::

  droop_alert: 339.7 ps from clk; less 159.6 ps of earliest insertion and 39.2 ps of sensor clock to alert leaves at most 140.9 ps from the sensor pin
  miss: the alert may take 140.9 ps from the sensor pin, over 120 ps

Release 1.4's model left 118.4 ps. Three things differ. The earliest
insertion (an SRAM read clock) is 13 ps earlier, since the smaller tree
brings the flops' mean, and the SRAM target with it, from 226 to 210 ps.
The sensor clock comes 29 ps after the flops' mean of the model (282.1 ps
against 252.7 ps; 18 ps in release 1.4). And the
alert leaves the block through a BUFx3 port buffer where release 1.4's
repair had sized it to BUFx6f: run 1's fix held the port buffers themselves
from global placement, not only the port nets, so no repair could size
them. The own alert check gives 28.0 ps from the sensor pin to the port
(24.5 ps in release 1.4), and the model's arc from ``clk`` to
``droop_alert`` grew from 330.5 to 339.7 ps.

Fixes for run 4: the placement hook holds the port nets only, so a buffer
stays on every port while repair may size it, and a pair more than 10 ps
off target is buffered, which brings the earliest SRAM pins nearer the
target.
