Release 1.2 metal ECO: base_only on the spares base
===================================================

Release 1.2's change, the base-table mode ``CTRL[3]`` and the two
``flush_valid`` trunk buffers out of the path, went into the spares base as a
metal-only ECO. ``make metal-layout`` copies the spares base's ``6_final.odb``
into the flow variant ``metal`` and runs ``eco/metal.tcl`` on it. The edits
use spare cells alone. No cell is added, moved, resized or removed, and the
fill stays. Only the nets that the edits touch, and a few held nets beside
the used spares, are routed again, below M5, by the procedures of
``eco/metal_route.tcl``. The flow's final report, GDS, DEF and netlist follow
as for the release. The patched RTL of ``eco/metal/`` was synthesized on its
own (``make metal-synth``, 44,773 cells) as the netlist that ``equiv``
compares with. The sign-off run with ``--record`` on this database ended::

  PASS  frozen       17 of 17 items passed, 205 s
          note: clock_tree: frozen.except allows 1 changes
  PASS  equiv        6 of 6 items passed, 270 s
  PASS  rtl          7 of 7 items passed, 575 s
          note: not a full proof: 7 of 36188 compare points rest on 20000 random cycles
          (u_axi.s_axi_rdata[16], u_axi.s_axi_rdata[17], u_axi.s_axi_rdata[18] and 4 more)
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS bpu_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``cells_added 0``, ``cells_moved 0``, ``cells_resized 0`` (each at most
0) and ``nets_rerouted 170 (at most 205)``. The ``[frozen]`` table keeps the
base layers, ports, pins, pin order, outline and clock tree, and the wiring
of M5 to M9 with the vias V4 to V8. Its one exception is the spare flop, whose
clock pin leaves its tie net for an ``axi_clk`` leaf.

Gate-level edits
----------------

The script finds every object by query and writes each pin it moves, with
the old and the new net, to ``metal_edits.txt`` in the variant's folder. A
query that finds another structure than expected stops the run. A spare is
taken as the nearest unused one of its kind.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - edit
     - spares
     - why
   * - ``spare_g01_flop_0`` (SDFHx1) as the ``base_only`` register, QN as
       ``eco_base_only_qn``
     - 1
     - the new state bit; QN gives NOT base_only, the polarity that every
       mask needs
   * - AO22 of the CTRL write term ``E`` and ``!E`` (from the AO221 ahead of
       ``u_axi.ctrl_predict_en``), QN of ``w_low_byte[3]`` and the flop's QN,
       then a NOR2 with the AXI reset (the AO221's C input)
     - 2
     - next state ``axi_rst ? 0 : (write ? w_low_byte[3] : base_only)``, as
       the other CTRL bits; ``E`` already contains the AXI reset, and the
       NOR2 clears the bit in it
   * - clock pin onto ``clknet_leaf_3__12254_``, the ``axi_clk`` leaf whose
       driver is nearest (9.9 um), scan enable onto the CTRL flops' leaf
     - 0
     - the flop joins the tree it belongs to, one load more on a leaf of 20
   * - scan input from ``u_axi.s_axi_rdata[20]``, QN into
       ``u_axi.s_axi_rdata[19]``'s scan input
     - 0
     - chain 15, between two flops of the same leaf, so no lockup is needed;
       the chain grows to 700 flops
   * - NOR2 of the AXI reset and QN, then AO21 with the CTRL address term
       (the AND2 that bits 0 and 1 share) and the old data term of
       ``s_axi_rdata[3]``
     - 2
     - ``CTRL`` reads ``base_only`` at bit 3; every data term of the read
       word is gated by NOT axi_rst, so the new one is too
   * - a BUFx4 beside the flop as the trunk of ``base_only``, and a BUFx2 in
       each of the ten groups that hold masks
     - 11
     - 32 masks over 60 um of the west channel and the core's west edge
   * - for each of the 32 hits, an AO21 (B low) or OA21 (A2 low) on the
       partial compare of the fewest tag bits that the hit's AND gate reads,
       and the gate's pin moved to the mask's output
     - 32
     - ``hit & !base_only``; the partial compare has that AND gate as its
       only load, so nothing else sees the mask
   * - ``rebuffer5469/A`` (the split) moved from ``net9612`` onto the trunk
       ``net5468``, ``hold9685/A`` and ``hold10074/A`` onto the tie net of
       group g09 (13.8 um away), their outputs left open, ``net9223`` and
       ``net9612`` removed
     - 0
     - the trunk reaches the split directly; a free tie cell would have
       connected a cell that connected nothing before, which sign-off counts
       as an added cell
   * - 68 held nets freed around the moved spare pins, routed again below
       M5 with their wire from M5 up kept
     - 0
     - a spare pin under other nets' M1 and M2 wire has no access point while
       those nets are held
   * - together
     - 48 spares
     - two more (``spare_g26_ao22_0``, ``spare_g26_oa21_0``) are marked as
       shut in by the script and stay unused; the spare list counts 48 used

The scan shift simulation of the ECO's netlist passed on all 16 chains
(``make scan-sim SCAN_STAGE=metal``, chain 15 of 700 flops).

Routing and masks
-----------------

``metal_route::route_nets`` writes the edited block as DEF, makes every other
net special in a scratch session of the router (its wire held as special
shapes), routes the listed nets on M2 to M4 and splices their wire back. A
net with wire on M5 and above keeps that wire, and only its new pins are
joined below M5. A net named in a violation of the block's DRC after the
splice goes back to its wire and is tried again in reroute mode, then with
its neighbours. The run took two rounds: 169 nets in keep mode (3 violations
left in the block), then 2 nets in reroute mode (none left). 160 nets were
routed and 9 kept with their old wire cut back. ``make metal-layers``
compares the spares base's DEF with the ECO's net by net and layer by layer::

  Frozen layers, all nets together
  layer     before     after    added  removed
  V4         71312     71312        0        0
  M5        165304    165304        0        0
  ...
  M8          1541      1541        0        0
  compare: PASS

The masks that changed are M1 to M4 and the vias V1 to V3 (shapes of 156
to 198 nets on each), because the spares' pins are on M1 and every new or
moved wire was routed on M2 to M4. The spares base's front-end layers, M5 to M9 and V4 to
V8 are unchanged, and so is every net that the list does not name. Sign-off's
wire lengths on M5, M6 and M7 are those of the spares base to the
micrometre.

Before and after
----------------

From the sign-off runs of release 1.1, the spares base and the metal ECO,
and the project's own checks on each database (insertion and skew in ps,
from ``checks/clock_tree`` on the sign-off SPEF). Power is that of the same
window of steady traffic (182.28 to 1593.48 ns of ``+test=workload``).

=================================  ==============  ==============  ==============
figure                             release 1.1     spares base     metal ECO
=================================  ==============  ==============  ==============
setup at SS                        +23.2 ps        +23.2 ps        +39.7 ps
hold at FF                         +13.7 ps        +13.7 ps        +13.7 ps
SLVT share                         12.81%          12.67%          12.67%
insertion clk / axi_clk at SS      283.9 / 257.7   283.9 / 257.7   283.9 / 257.8
skew clk / axi_clk at SS           51.4 / 2.9      51.4 / 2.9      51.4 / 2.9
clock skew (sign-off)              47.5 ps         47.5 ps         47.5 ps
IR drop                            0.90%           0.90%           0.90%
leakage power                      2.31094 mW      2.31100 mW      2.31100 mW
total power                        124.530 mW      124.530 mW      124.537 mW
wire length                        562,902 um      563,147 um      564,607 um
=================================  ==============  ==============  ==============

The worst setup path at SS is now ``commit_valid`` to
``u_commit.stage_addr[0]``, +39.7 ps. With the two buffers gone, the
``flush_valid`` trunk's worst setup path (to ``u_lookup_select.history[37]``)
has +91.6 ps at SS, where release 1.1 had +23.2 ps to ``history[60]``. Its
worst hold at FF is +23.7 ps (to ``u_id_table.written[46]``), so no branch
needed a spare hold buffer. The paths of ``base_only`` have +213.1 ps of
setup at SS into the compare stage's registers (through the mask of
``_56531_``) and +2028 ps into ``s_axi_rdata[3]``, and +30.9 ps of hold at FF
at the scan input of ``s_axi_rdata[19]``. These path figures come from a
timing run of our own on the ECO's DEF with sign-off's SPEF and its effective
SDC of each corner (OpenROAD ``report_checks -through`` the new nets).

What failed on the way
----------------------

* The first run took an ``axi_clk`` leaf from every clocked ``u_axi`` flop,
  and ``u_axi``'s event counters run on ``clk``: the flop was placed on a
  ``clk`` leaf and into a ``clk`` part of a chain. The leaves are now the
  siblings of the CTRL flops' leaf.
* A spare pin beneath held nets' M1 and M2 wire had no access point
  (DRT-0073 in the scratch session, on ``spare_g26_ao22_0`` A1 and A2 and
  ``spare_g26_oa21_0`` B). These two are marked as shut in, and the held nets
  over the moved spare pins are freed for the routing.
* An AO21 whose B stayed on the tie wire beside its moved A2 broke the M2
  end-of-line rules with that wire in group g23. An OA21 with A1 and A2 both
  on the partial compare needed a jumper beside B and broke the same rules
  in groups g04 and g24 in every round. The masks now keep one input on the
  tie net in both kinds, and the run converged once the freed nets could
  move.
* One freed net of eight loads was routed longer below M5 and broke the slew
  limit at SS (0.366 ns at ``_54105_/B3``, limit 0.32 ns). Clock, scan enable
  and rule nets, and nets of more than six pins, now stay held.
* A free tie cell for the buffers' inputs counted as one added cell; the
  inputs now go to the nearest group's tie net.

A net that lost a load keeps its wire from M5 up, so where that wire led to
the load a stub stays above M4. Sign-off's ``routing`` check passed on this
database. The router's own wiring check was not run on it.
