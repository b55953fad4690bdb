Second whole sign-off run
=========================

``signoff run signoff/bpu.toml`` on layout r18 (commit 9adb60f, final DEF and
GDS of ``layout_r18_final``). Verdict: SIGNOFF FAIL, with every failing line
of one kind::

  FAIL  slack        36 of 37 items passed, 202 s
          fail pending/*: nothing fails under the pending row bpu:slack: remove the row

Eleven pending rows written for the first layout (gatesim, equiv, rtl,
structure, crossings, routing, power, ir, parasitics, slack, electrical)
covered nothing any more, and ``record`` had no ``runs/signoff.csv``. Every
check itself passed: the scan enable nets now have their own names, so the
routed netlist reads and the equivalence, RTL, structure, crossing, power and
gate-level checks run; shift-mode hold is repaired; the router ends with no
marker.

.. list-table:: First and second run
   :header-rows: 1

   * - figure
     - r1 (layout r13)
     - r2 (layout r18)
   * - setup slack, func SS / TT / FF (ns)
     - +0.047 / +0.093 / +0.101
     - +0.077 / +0.098 / +0.104
   * - hold slack, func SS / TT / FF (ns)
     - +0.028 / +0.020 / +0.010
     - +0.028 / +0.026 / +0.013
   * - hold slack, shift SS / TT / FF (ns)
     - -0.069 / -0.054 / -0.047
     - +0.028 / +0.012 / +0.004
   * - router markers, DRC markers judged
     - 4, 0
     - 0, 0
   * - placed cells, utilization
     - 60,987, 60.4%
     - 53,400, 57.9%
   * - clock latency, skew, slew
     - 258 ps, 36 ps, 29 ps
     - 262 ps, 39 ps, 27 ps
   * - power, IR drop (worst rail)
     - not run
     - 124.9 mW, 0.86%
   * - coverage lines / branches, mutants all / control
     - 99.7% / 98.7%, 87% / 100%
     - 100% / 99.6%, 93% / 100%

Power and IR drop take the SRAMs and the sensor from their Liberty and the
configured 2.0 mW and 0.4 mW, so they are estimates. The DRC deck ran on 52
of the die's 260 windows, drawn at random. Shift-mode hold at FF passes by
3.8 ps.
