Compact grade, run 4
====================

Run 4 is run 3 with two changes. The placement hook holds the port nets
alone, so that every port keeps a buffer while repair may size it, and the
post-tree hook buffers an SRAM gate pair more than 10 ps off target. This is
the database of release 1.6.

At the tree step six pairs were more than 10 ps off the 217.1 ps target:
``btb0_lo`` 86.0 ps and ``btb1_lo`` 76.6 ps late at the top of the east
columns, ``tage4_lo`` 55.4, ``tage3_lo`` 13.2, ``tage3_hi`` 11.2 and
``btb0_hi`` 13.9. Five were buffered and ended 2.9 to 22.0 ps late by the
tree step's estimate (``btb1_lo`` the latest, since pairs that share a feed
net move each other); no buffered feed did better for ``btb0_hi``, which
kept its net at 13.9 ps. With sign-off's parasitics the 34 SRAM pins lie between 197.7 and
217.6 ps (180.5 to 221.3 ps in run 3, 167.9 to 288.1 ps in run 1).

Global routing left 62 tracks of overflow, all on M6 over the double
columns (``GRT-9011`` tightest area at (148.2, 45.6) um, 97%, no area over
100%). As in the runs before, it was left to the detailed router, which
ended with no violation. Global route wire was 644,546 um.

``signoff run signoff/bpu_compact.toml --record`` ended::

  SIGNOFF PASS bpu_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote the configuration's 17 rows of ``runs/signoff.csv``. The worst
setup path is ``exe_valid`` into ``u_execute.e0_target[24]`` (+27.1 ps at
SS, against the port's 50% budget), and the worst hold +14.4 ps at FF.

Every own check passed on this database: the targets with sign-off's
parasitics (``clk`` skew 74.3 ps, flops 244.6 to 318.9 ps, SLVT 13.42%,
alert 24.8 ps, utilization 65.30%), the SRAM clock check (1.6 ps at SS,
1.5 ps at FF), the spares plan (28 groups, 560 cells, 1.05%, worst
22.83 um, 32 tag hits served), the floorplan check, the scan shift through
all 16 chains on the placed and the routed netlist, the placed netlist's
proof against the RTL, the early sign-off, the gate-level regression (60 of
60 runs) and the read-back of every view. The SS Liberty model now leaves
117.0 ps for the alert (release 1.4: 118.4 ps).

========================================  ==============  ==============  ==============  ==============
figure                                    run 1           run 2           run 3           run 4
========================================  ==============  ==============  ==============  ==============
setup SS (ps)                             +54.6           +44.2           +71.0           +27.1
hold (ps)                                 +11.0           +10.5           +6.9            +14.4
``clk`` skew, own check (ps)              120.2 (miss)    58.2            62.8            74.3
SRAM pins (ps)                            167.9-288.1     up to 239.0     180.5-221.3     197.7-217.6
alert bound of the SS model (ps)          not built       not built       140.9 (miss)    117.0
west pins in the LEF read-back            miss            not built       pass            pass
global route overflow, M6 (tracks)        93              86              145             62
power at TT (mW)                          71.739          71.783          71.759          71.881
cell area (um2)                           8,621.3         8,567.8         8,567           8,610.1
========================================  ==============  ==============  ==============  ==============

Left open: the flop tree alone spreads 74 ps after routing, against the
tree step's estimate of 25 ps; the late end is the north-east corner above
the east columns, reached through the free slot of the east inner column.
The skew has 5.7 ps to spare, and the tree step does not see it coming.
