Release 1.2 spares base: spare cells on the routed database of release 1.1
==========================================================================

The spare cells went into the routed database of release 1.1 as a placement
ECO. ``make spares-layout`` copies release 1.1's ``6_final.odb`` into the flow
variant ``spares`` and runs ``eco/spares.tcl`` on it. The flow's final report,
GDS, DEF and netlist follow as for the release. The plan is in the design
plan (Spare cells). The function and the synthesized netlist stay those of
release 1.1, so ``equiv`` compares the spares base's netlist with release
1.1's synthesized netlist. The sign-off run with ``--record`` on this
database ended::

  PASS  frozen       7 of 7 items passed, 194 s
          note: clock_tree: frozen.except allows 29 changes
  PASS  equiv        6 of 6 items passed, 265 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS bpu_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``cells_added 522 (at most 540)``, ``cells_moved 0 (at most 0)`` and
``nets_rerouted 60 (at most 91)``. A run before it with ``--release`` on the
same script gave the same figures and failed only ``record``, which had no
row yet.

Placement
---------

The script finds the 32 tag-compare hits by query (the first gate whose
fan-in holds all nine bits of one table's ``compare_tage_tag`` register), the
centroids of the AXI block, the ID table's control registers and the barrier
by their instance names, and the free sites by legalising the new cells while
every released cell is locked. It stops if any released cell moved or changed
size. It writes every spare with its cell, place and group to
``spares_edits.txt`` in the variant's folder.

=====================================================  =============================
quantity                                               value
=====================================================  =============================
groups                                                 29 (20 grid, 6 tag compare,
                                                       3 control)
cells                                                  580 (551 spares, 29 tie cells)
share of release 1.1's 53,556 placed cells             1.08%
farthest placed cell from a whole group                22.41 um (at most 25)
longest side of a group                                4.27 um (at most 6)
tag hits with their own AND-capable spare in 20 um     32 of 32
released cells moved or resized                        0
tie nets routed                                        29
released nets the router moved beside the new cells    31, no clock net
run time of the ECO script                             about 25 s
=====================================================  =============================

The figures of the first table come from ``make spares-check`` (the plan
check, ``checks/spares_plan.tcl``). It failed, as it must, on a DEF with group
g09 removed (20 spares missing and 457 placed cells farther than 25 um from
a whole group) and on a DEF with one spare input moved to a scan enable net
and one spare output connected.

Results against release 1.1
---------------------------

From the two sign-off runs (release 1.1 at dece0ea, the spares base with
``--record``), with the power of the same window of steady traffic
(182.28 to 1593.48 ns of ``+test=workload``) at sign-off's power corner, TT:

=================================  ==============  ==============
figure                             release 1.1     spares base
=================================  ==============  ==============
setup at SS                        +23.2 ps        +23.2 ps
hold at FF                         +13.7 ps        +13.7 ps
clock skew                         47.5 ps         47.5 ps
placed cells                       53,556          54,136
cell area                          8,581.1 um2     8,633.1 um2
utilization                        58.09%          58.31%
wire length                        562,902 um      563,147 um
IR drop                            0.90%           0.90%
leakage power                      2.31094 mW      2.31100 mW
total power                        124.52982 mW    124.53015 mW
=================================  ==============  ==============

The spares cost 0.05 uW of leakage and 0.33 uW of total power, because their
inputs are tied and their outputs open, so only the tie nets and the
neighbouring wires that moved add capacitance. The clock arrivals at SS
(247.8 ps on ``clk``, 246.9 ps on ``axi_clk``) differ from release 1.1's by
less than 0.01 ps.

What failed on the way
----------------------

* The project's clock tree check counted the 29 spare flops as sinks with no
  clock, and the scan chain tracer as flops on no chain. Both now leave out
  flops whose clock pin is driven by a tie cell. A flop that a later fix
  clocks is again a sink and must be on a chain.
* Sign-off's frozen check counts every cell with a clock pin as a sink of the
  tree, tied or not, so the spare flops are listed under ``except`` with
  their reason.
* Sign-off counts only cells that connect something, so the 58 free tie cells
  are not among the 522 cells added.

Not checked here: DRC outside the 52 windows of the whole run's draw (the
draws of release 1.2 are in ``drc_windows_1_2.rst``).
