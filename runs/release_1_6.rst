Release 1.6
===========

Release 1.6 is commit 3632af3: the compact grade, signed off beside
releases 1.0 to 1.5. ``make signoff`` ran once on a fresh clone of that
commit, beside the locked limits, with its build folder empty at the start,
in 213 minutes. It rebuilt every release from RTL to GDS, signed each off
(all but 1.0 with ``--release``) and ran the project's own steps on each
database. The sign-off lines were::

  SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_950: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_low_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_1_5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF STEPS PASSED

With ``--release`` the compact grade's ``frozen`` check held the ports and
the pin order to release 1.4's final DEF and passed, and its ``record``
check compared the figures with the rows written by run ``compact_r4`` and
passed.

The compact grade's final DEF of the run equals run ``compact_r4``'s in the
working build, byte for byte, so every figure of that record and of the
README stands for the release. The own steps of release 1.6 all passed: the
targets with sign-off's parasitics (SLVT 13.42%, insertion 318.9 ps at the
flops and 217.6 ps at the SRAM pins, ``clk`` skew 74.3 ps, alert 24.8 ps,
keep-outs, the sensor supply, utilization 65.30%), the SRAM clock check
(1.6 ps at SS, 1.5 ps at FF), the spares plan (1.05%, worst 22.83 um), the
floorplan check at 65%, the scan shift of the routed netlist through all 16
chains, the placed netlist's proof against the RTL, the early sign-off of
the placed DEF, the power groups beside the low-power grade, the area by
class of the floorplan, placed and routed databases, the gate-level
regression of release 1.5's bench on the routed netlist (60 of 60) and the
views of release 1.2 and the three grades, each read back (the compact
grade's SS Liberty model leaves 117.0 ps for the alert). The steps of the
earlier releases passed as in release 1.5, and the low-power grade's
placed-netlist proof, early sign-off and floorplan check, which left CI,
ran and passed here.

``make ci`` on a clean clone of 3632af3 with an empty HOME, beside this run
and four DRC draws, passed its 15 steps in 12.0 minutes (``ci: 15 passed,
0 failed, 4 of 4 lanes ended, 718 s``); the longest lane was the released
benches. On an idle machine a clean clone of 8c0520a, the release's code
with these records, passed the same 15 steps in 6.1 minutes (368 s).

Sign-off's DRC draws on the grade's database, 29 of them beside the record
and release runs, reach 185 of the 188 windows that hold standard cells
(``runs/drc_windows_1_6.rst``).
