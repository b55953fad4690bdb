Release 1.3
===========

``make signoff`` ran on a clean clone of commit 1796e46, with an empty build
folder and the locked limits beside it. In 93 minutes, with DRC draws of the
grade running beside it, it rebuilt release 1.0 to GDS and signed it off with
the release bars, applied the ECO of release 1.1, placed the spares and made
the metal ECO of release 1.2, synthesized and laid out the 950 MHz grade,
signed each of the five databases off with its own configuration, ran the
project's own steps on every database and patched copy, and built and read
back the hand-off views of both grades. The sign-off command ended five
times::

  SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS bpu_950: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the make target ended ``SIGNOFF STEPS PASSED``. With ``--release``,
``frozen`` ran on the last four and ``record`` compared each of them with
``runs/signoff.csv``. On the grade both passed: ports, pins, pin order and
outline are release 1.2's, and every recorded figure equals that of the
``--record`` run (``g950_r2_port_buffers``) but the RTL simulation time. The
final DEFs of all five databases are the same files byte for byte as those
of the builds in the working folder.

Own steps of the grade
----------------------

=========================================  ===============================================
step                                       result
=========================================  ===============================================
target checks (sign-off SPEF)              ``TARGETS PASS``; SLVT 14.96%, insertion
                                           287.8 / 275.2 ps, skew 45.0 / 1.7 ps, alert
                                           24.8 ps, utilization 54.11%
spares plan check                          ``PASS``; 580 cells, 1.08%, extent 2.38 um,
                                           farthest cell 23.01 um, 32 of 32 hits served
floorplan check (copy without spares)      ``floorplan check passed``, 16 chains, 11,176
                                           flops on them
pin plan against release 1.2's DEF        no difference
RTL against release 1.2's                  19 files equal
four-state check                           ``XCHECK PASS``
scan shift simulation                      ``BENCH PASS``, chains of 698 and 699 flops
bench with the RTL's assertions            ``bench-assert: 12 passed, 0 failed``
read data next states                      32 of 32 on the synthesized and on the routed
                                           netlist
hand-off views and read-back               LEF, GDS, timing and Liberty records at SS, TT
                                           and FF, all ``PASS``; ``551 spares, 0 used``
=========================================  ===============================================

The grade's LEF abstract is the same file as the metal ECO's, byte for byte.
Its Liberty model at SS gives a minimum period of 1,006.2 ps. The metal
ECO's steps (target checks, frozen layers, four-state check, scan, bench
with assertions, read data proof) passed as well.

Not run in the release target: the DRC draws beyond each whole run's own
(``runs/drc_windows_1_3.rst``), and the equivalence of the grade's
synthesized netlist by the project's own job (``make g950-equiv-synth``),
which sign-off's ``equiv`` covers.

CI
--

``make ci`` (through ``.ci/run``) passed on a clean clone of commit baeeb85
with an empty HOME: ``ci: 14 passed, 0 failed``, ``CI PASS``, in 16 minutes
23 seconds with the machine otherwise idle but for one DRC draw. An earlier
CI run of the same steps at 7df9053, beside two sign-offs, took 26 minutes
42 seconds. Commits after baeeb85 change records and documents only.
