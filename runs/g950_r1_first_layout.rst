950 MHz grade, run 1: the release flow at 1,052 ps
==================================================

Before the first layout we timed release 1.2's routed database at the
grade's clock (``make shortfall`` on the metal ECO's DEF with its sign-off
SPEF, the design plan's section Release 1.2 at 1,052 ps). Setup fell short at
26 endpoints, all ``commit_valid`` into the enable flops of ``u_commit``, and
hold nowhere::

  SHORTFALL max: 26 endpoints with slack below 0 ps
  SHORTFALL max in-reg clk u_commit.stage_addr$_DFFE_PP_     worst -19.6 ps  endpoints 1  from commit_valid
  SHORTFALL max in-reg clk u_commit.meta_alloc_table$_DFFE_PP_  worst -11.9 ps  endpoints 1  from commit_valid
  SHORTFALL min: 0 endpoints with slack below 0 ps
  tns max -173.84

The plan that followed was no RTL change and no move of macros, sensor or
pins: synthesis and every repair of the flow work against 1,052 ps.

Run
---

The grade's RTL (release 1.0 with the patches of 1.1 and 1.2) was
synthesized against ``constraints/950/func.sdc`` (45,220 cells, SLVT 6.4%,
against 44,773 and 4.4% for release 1.2's patched RTL at 1,176 ps), and laid
out by the release flow with ``flow/950/config.mk``: the pins of release 1.2
from ``flow/950/pins.txt``, and 29 spare groups packed on free sites before
detailed placement. The whole flow took about 3 minutes on 8 threads.

=================================  ===============  ================
figure                             release 1.2      run 1
=================================  ===============  ================
utilization at the floorplan       53.96%           54.11%
spares plan at placement           pass, 22.41 um   pass, 23.01 um
stage report, setup SS             n/a              +20.4 ps
stage report, hold SS / FF         n/a              +35.9 / +13.8 ps
placed cells                       54,136           54,232
SLVT share                         12.67%           16.1%
global route overflow (tracks)     2                not kept
router violations                  0                0
=================================  ===============  ================

A partial sign-off (``--only slack,clocks,electrical,sdc,constrained,
exceptions,placement,routing``, ``bpu_950_timing``) passed every slack item,
setup +28.8 ps at SS and hold +13.2 ps at FF in ``func`` and +10.0 ps in
``shift``, but failed one electrical item::

  FAIL  electrical   12 of 13 items passed, 267 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: fetch_valid

``[frozen]`` with ports, pins, pin order and outline passed (``4 of 4 items
passed``) against release 1.2's final DEF.

Cause and fix
-------------

After placement ``fetch_valid`` drove one inverter (``rebuffer5882``). The
timing repair after the tree moved an AND2 onto the port net as well, so the
port met logic directly. Release 1.0's flow never met the case. The grade's
hook before the tree (``flow/950/cts.tcl``) now holds every port net and the
buffers or inverters on it (dont_touch) from there on, and stops the run if
a port already meets logic. It held 556 cells in run 2.
