First placement and clock tree of the synthesized netlist
=========================================================

We ran the floorplan, placement and clock tree stages on the first full
netlist (``SHADOW_DEPTH`` 32, 40,723 cells) with the seed pinned and 8
threads. The floorplan check passed on every rule: 54.0% at the floorplan,
194.3 x 121.5 um (1.599:1), 17 SRAMs in R0 or MY, the sensor 3.5 um from the
nearest tagged-table reader with its halo empty, every port on its side and
16 chains covering 10,672 flops.

Placed, the design met setup at SS by 51.5 ps. The worst register paths are
the shadow BTB search (``u_shadow_btb.found_target``), 27 levels from the
search block register through the 43-bit compares, the lowest-slot priority
and the target mux, with small wire loads. So logic depth, not placement or
fan-out, sets the margin there. The port paths from ``rst_n`` to
``commit_ready`` and ``fetch_ready`` are combinational (55 and 77 ps of slack
against the one-period bound): the reset bypass has been merged into the
ready logic, so case analysis on ``scan_mode`` does not cut them.

The clock tree used RVT buffers and hung each SRAM's clock pins on a BUFx4f
driven from the input net of the nearest leaf buffer. The register tree came
out at 322 to 349 ps, but the SRAM pins arrived at 428 ps with 148 ps of slew,
and hold repair added 7,397 buffers::

  [INFO CTS-0901]  Latency 322.3 - 348.5 ps, skew 26.2 ps
  [INFO CTS-0903] Estimated: skew of clk 113.1 ps ... slew 148.8 ps
  282.27  427.83 latency   145.56 skew   (report_clock_latency, clk)
  [INFO RSZ-0032] Inserted 7397 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree
   * - setup WNS at SS (ps)
     - +51.5
     - +31.5
   * - hold WNS at SS / FF (ps)
     -
     - +26.9 / +4.7
   * - cells
     - 45,361
     - 53,948
   * - SRAM clock pin arrival (ps)
     -
     - up to 428 (target 300)

The leaf's input net is as late as the leaf itself, and one BUFx4f at the end
of a long wire cannot drive 50 fF sharply. The next run chooses the tree net
by its arrival and drives the pins from a larger buffer beside them.
