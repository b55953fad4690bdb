Compact grade, run 2
====================

Run 2 is run 1 with the west pins placed by the rule of section Pins: one
every eleventh M6 track (0.704 um), in name order, with ``droop_alert`` on
the track nearest the sensor's alert pin (y = 55.888 um against 55.884 um).
The other edges keep their scaled places. Placement changed with the pins.

Global routing left 86 tracks of overflow, all on M6 over the same double
columns, and the detailed router ended with no violation.
``signoff run signoff/bpu_compact.toml`` again passed 29 checks and failed
only ``record``: setup +44.2 ps, hold +10.5 ps, power 71.783 mW, cell area
8,567.8 um2, wire 515,210 um. The targets passed with sign-off's parasitics
(``make targets`` with the grade's folders): ``clk`` skew 58.2 ps, flops up
to 291.1 ps, SRAM pins up to 239.0 ps, alert 28.5 ps, SLVT 12.91%,
utilization 65.30%; the SRAM clock check gave 2.5 ps at SS and 2.4 ps at
FF.

The cause of run 1's skew was still there. At the tree step ``btb0_lo`` and
``btb1_lo`` were 45 ps late (256 ps against 210.2 ps), and only the new
placement kept the routed skew under the limit. The grade's post-tree hook
(``post_cts.tcl``) therefore gives a pair that stays more than 15 ps off
target a BUFx4f beside its gates, whose input takes the tree net, driven
within 120 um, that brings the pins to target. Four passes move the input
by the measured error, and the best feed is kept, or the buffer removed when
none does better than the pair's own net. That is run 3.
