First whole sign-off run
========================

The first whole ``signoff run signoff/bpu.toml`` ran on the layout of record
``layout_r13_final`` (final DEF and GDS of 06:17), with the bench of that time.
Verdict: SIGNOFF FAIL. Most FAIL lines were pending rows written before any
layout existed, under which nothing failed any more: placement, macros, grid,
antenna, drc, lvs, corners, clocks, sdc, constrained, exceptions and mutants
now pass. The real misses follow.

Scan enable net names::

  OPEN  rtl  ... final.v:249087: ERROR: Cannot add cell `\scan_en_leaf_0' because
        a signal with the same name was already created at ... final.v:62579.7-62579.21!

The stitching script named each scan enable buffer's output net after the
buffer. The netlist reader refuses this, so equiv, rtl, structure, crossings,
power, ir and the gate simulation of the routed netlist could not run, and 336
nets lost their parasitics. Fix: distinct net names in the stitching script.

Shift-mode hold on the chain inputs::

  fail hold/shift/SS: -0.069212 ns (at least 0), scan_in[4] to u_execute.e0_target[22]$_DFFE_PP_/SI;
       12 of 35630 endpoints miss, by 0.5098 ns in all
  fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_in[10], ...

The flow timed the functional constraints with the scan inputs under case
analysis, so hold repair and port buffering never saw them. Fix: the flow
leaves the scan inputs free (the functional constraints' ``SCAN_FREE`` switch).

Router markers::

  fail rules/Lef58EolKeepOut/M5: 3 ... _11722_ and _11723_ at 34.560 50.980 um

Three M5 end-of-line markers at the pin edge of the west middle SRAM column.

.. list-table:: Figures of this run
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS / TT / FF (ns)
     - +0.047 / +0.093 / +0.101
   * - hold slack, func SS / TT / FF (ns)
     - +0.028 / +0.020 / +0.010
   * - hold slack, shift SS (ns)
     - -0.069
   * - clock latency, skew, slew
     - 258 ps, 36 ps, 29 ps
   * - placed cells, utilization
     - 60,987, 60.4%
   * - DRC markers outside the stock rules
     - 0 (46,631 stock markers in 14 rules)
   * - coverage, lines / branches
     - 99.7% / 98.7%
   * - mutants caught, all / control
     - 86.7% / 100%

Not run or not judged in this run: power and ir (the netlist could not be
read), record (no ``runs/signoff.csv`` yet).
