Release 1.1 ECO: the predictor barrier on the routed database
=============================================================

The barrier went into the routed database of release 1.0 as a functional
ECO. ``make eco-layout`` copies the release's ``6_final.odb`` into the flow
variant ``eco`` and runs ``eco/barrier.tcl`` on it; the flow's final report,
GDS, DEF and netlist follow as for the release. The patched RTL was
synthesized on its own (``make eco-synth``, 44,650 cells) as the netlist that
``equiv`` compares the ECO's final netlist with. The sign-off run with
``--record`` on the ECO's database ended::

  PASS  frozen       7 of 7 items passed, 213 s
  PASS  equiv        6 of 6 items passed, 342 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS bpu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``cells_added 89 (at most 100)``, ``cells_moved 0 (at most 0)`` and
``nets_rerouted 175 (at most 300)``. A run before it without ``--record``
gave the same figures to the last digit.

Gate-level edits
----------------

The script finds every object by query: the reset tree from the gate that
``core_reset_pin`` feeds, the CTRL write from the logic ahead of
``u_axi.ctrl_predict_en``, the read data of ``STATUS[2]`` from the logic ahead
of ``u_axi.s_axi_rdata[2]``, and the pointers, stage valids and ready register
by their register names. It writes each edit to ``eco_edits.txt`` in the
variant's folder. A query that finds another structure than expected stops
the run.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - edit
     - cells
     - why
   * - request flop ``u_axi.barrier_request`` and a NOR3 on the CTRL write
       enable, the AXI reset and ``w_low_byte[2]``
     - 2
     - holds a write of ``CTRL[2]`` for one ``axi_clk`` cycle, as the
       ``STATUS[31]`` clear does
   * - edge detector ``u_barrier.request_prev`` with its inverter, and the
       drain, clear and refill flops with their next-state gates
     - 12
     - the phases, on the core reset alone
   * - AND3 ahead of ``u_id_table.ready_register``
     - 2
     - holds ``fetch_ready`` low from r+2 through the drain
   * - youngest on-path ID, six flops with their inverters and a load
       multiplexer of two AO22 and an AO221 a bit
     - 33
     - the drain waits for this ID; ``flush_valid`` takes only the last level
       because it arrives late
   * - three six-bit compares (an OR2 and five MAJ each) with the inverters
       of ``next``, the pipeline test (AND5) and the end-of-drain gates
     - 32
     - the youngest ID outside ``[oldest, next)``, taken round the 64 IDs,
       with no lookup in the pipeline
   * - AND2x4 between the reset tree's first split and three of its four
       branches, and 33 loads or branches moved to their side
     - 1
     - the predictor reset; the AXI block and the divider keep the core
       reset
   * - ``STATUS[2]``: address decode, busy term and an OR2 into the read
       data logic
     - 7
     - reads ``barrier_busy``, 0 in the core reset
   * - ``commit_ready``'s AND2 moved behind the gate
     - 0
     - low in the clear cycle

The eleven new flops are ``SDFHx1``. Each took the clock leaf, scan enable
and chain place of the nearest flop of its clock whose output feeds exactly
one scan input: the request flop went into the ``axi_clk`` part of chain 15
after ``u_axi.status_clear_request`` (699 flops), and the ten ``clk`` flops
into chain 7 after ``u_init.active`` (708 flops), all on the leaf
``clknet_leaf_96_clk``. The scan shift simulation of the ECO's netlist passed
on all 16 chains (``make scan-sim SCAN_STAGE=eco``, 11,175 flops).

The tree of the core reset had 695 loads. Each load that is not a buffer was
classed by the registers and ports its output reaches. No load reached both
the AXI block or the divider and the rest, so no gate had to be split. Of
the four buffers on the first split, three serve mostly the predictor (188,
3 and 312 loads against 0, 0 and 46) and moved behind the new gate; the
fourth (135 core loads, 10 predictor loads) stayed. 33 pins then moved to
the nearest net of their side and polarity, one of them a whole branch of
25 core loads (``rebuffer4875``).

Every released cell was locked during detailed placement and kept its
place. The new cells were legalized on free sites near their anchors; eight
of them moved over 12 rows, the farthest 4.3 um. The fill came out first and
went back after routing. 162 nets lost their wires and were routed again
incrementally; the router reported no violation.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (sign-off run on this machine)
     - release 1.1 ECO (``--record`` run)
   * - setup slack, func, SS / TT / FF
     - +24.8 / +162.6 / +233.5 ps
     - +23.2 / +162.5 / +233.2 ps
   * - hold slack, func and shift, SS / TT / FF
     - +39.7 / +26.3 / +13.7 ps
     - +39.7 / +26.3 / +13.7 ps
   * - SLVT share (``checks/slvt_share``)
     - 12.83%
     - 12.81%
   * - insertion at flops, clk / axi_clk (``checks/clock_tree``, sign-off SPEF)
     - 283.9 / 257.3 ps
     - 283.9 / 257.7 ps
   * - skew, clk / axi_clk
     - 51.4 / 2.6 ps
     - 51.4 / 2.9 ps
   * - alert delay (``checks/alert_delay``)
     - 38.5 ps
     - 38.5 ps
   * - IR drop, VDD / VSS / VDD_SNS
     - 0.501 / 0.899 / 0.159%
     - 0.511 / 0.900 / 0.159%
   * - power at TT
     - 124.2 mW over the whole workload run
     - 124.5 mW over the window of steady traffic
   * - cells placed / cell area
     - 53,467 / 8,569.1 um2
     - 53,556 / 8,581.1 um2
   * - wire length
     - 561,102 um
     - 562,902 um

The worst setup path is the release's: ``flush_valid`` to
``u_lookup_select.history[60]``, now 1.6 ps later. Its cells and loads are
unchanged; the clock arrival of its launch reference and the wire of one net
on it moved by a few picoseconds with the rerouted nets. The two power
figures are not over the same window: the ECO's configuration measures the
window that the patched workload prints (182.28 to 1593.48 ns, the first
seed's 1,200 cycles of steady traffic), which release 1.0's bench cannot
print.

What failed on the way
----------------------

* The first netlist compared with the patched RTL differed on 64 registers,
  ``u_axi.lookups_count`` and ``u_axi.commits_count``. Their events come from
  reset-tree loads of the AXI block, which keep the core reset, while the RTL
  took them from ``fetch_ready`` and ``commit_ready``. The patched RTL now
  takes both events with the core reset alone; no lookup or beat can
  transfer in the clear cycle, so the counts are the same.
* Gates wired straight to ``flush_id``, ``flush_valid``, ``pred_id``,
  ``pred_valid`` and ``pred_meta[60]`` failed ``port_buffers``. The load on
  the ``flush_valid`` port net itself also cost the release's critical path
  48 ps (setup -23.8 ps at SS). Inputs are now taken from the net of their
  buffer tree nearest the new gates, behind the hold buffers of that branch
  (the ``flush_valid`` loads sit on ``net80`` and ``net78``), and outputs from
  the net ahead of their buffer.
* The youngest ID's multiplexer put ``flush_valid`` five levels from its
  flops and missed setup by 32.8 ps at SS. It now takes the last level.
* The request flop drove the 90 um wire to the barrier itself, with a slew of
  0.324 ns at SS against 0.32. An INVx3 beside it drives the wire now.
* The first form of the drain's end (``oldest`` equal to the youngest ID plus
  one) stalled when a beat for a discarded ID, sent before the request, had
  already freed the youngest ID. The bench found it; the rule now tests
  whether the ID is still outstanding.

Not checked here: antenna rules (the kit has none), and DRC beyond the 52
windows that each draw of the deck judges (``drc_windows_1_1.rst``).
