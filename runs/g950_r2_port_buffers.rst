950 MHz grade, run 2: held port buffers
=======================================

Run 2 is run 1 with the port nets and their buffers held from the tree on
(``flow/950/cts.tcl``, 556 cells). Nothing else changed: the same netlist,
pins, macros, sensor and spares. The whole sign-off of the grade with
``--record`` on this layout ended::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  frozen       4 of 4 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           3 of 3 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS bpu_950: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

An earlier whole run on the same layout stopped in its last checks when the
build disk filled up (``sdc``, ``exceptions``, ``clocks`` and
``constrained`` ended in errors with no output, and no report was written).
It was run again after space was freed, and the figures below are from that
second run.

========================================  ===============  ===============  ===============
figure                                    release 1.2      run 1            run 2
========================================  ===============  ===============  ===============
setup, SS / TT / FF (ps)                  +39.7 / +177.1   +28.8 / +100.7   +43.6 / +106.3
                                          / +249.3         / +105.2         / +109.0
hold, SS / TT / FF (ps)                   +39.8 / +26.3    +34.0 / +22.9    +33.2 / +22.5
                                          / +13.7          / +10.0          / +11.9
port buffers (electrical)                 pass             fail, 1 port     pass
global route overflow (tracks, M6)        2                not kept         12
router violations                         0                0                0
SLVT share                                12.67%           16.1%            14.96%
placed cells                              54,136           54,232           54,260
cell area (um2)                           8,633.1          8,593.6          8,607.1
========================================  ===============  ===============  ===============

The worst setup path at SS is ``commit_valid`` to
``u_commit.meta_provider_index[2]`` (+43.6 ps), the class that fell short on
release 1.2, now with the enable tree built for 1,052 ps. The next are more
``commit_valid`` enables and ``flush_valid`` to an ID record's clock gate
(+44.5 ps). The worst hold is +11.9 ps at FF in ``shift``, on
``s_axi_wdata[4]`` into ``u_axi.w_low_byte[4]``, and +12.5 ps in ``func``
inside an ID record's checkpoint word.

Holding the port buffers also gave setup 14.8 ps more at SS than run 1, since
repair no longer moved logic onto the ``commit_valid`` and ``flush_valid``
nets. Run 2 is the grade's layout, and its settings are those of release 1.3.
It met every target at the second attempt, so no RTL change, macro move or
third attempt followed.

Where the overflow was
----------------------

Run 2 went to detailed routing with 12 tracks of global-route overflow on M6,
one track on each of 12 gcell edges, and this record did not say where. Read
again from the run's congestion report (``build/g950/layout``, the database
of the release run), 11 of them lie at x 153.3 to 155.6 um in three bands
(y 18.2 to 18.8, 26.8 to 27.4 and 95.8 to 96.3 um), over the pin edge of the
east inner BTB column (x 153.4 um), and one at (169.3, 20.0) um, at the pin
edge of the east middle column. The tightest area was 96% of what detailed
routing can fill. They were left to the detailed router, which ended with no
violation, and sign-off's routing check passed.
