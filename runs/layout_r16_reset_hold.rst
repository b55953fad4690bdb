Clean route; reset hold in shift mode and SRAM clock hook-up
============================================================

With M5 closed inside the SRAM pin edges, detailed routing closed with no
violation, and the flow reached the GDS. The scan ports now have their
buffers, and sign-off's electrical check passed. Its slack check found two
new misses in shift mode::

  fail hold/shift/SS: -0.041703 ns (at least 0), axi_rst_n to u_clk_div.u_axi_rst_sync.meta$_DFF_P_/D; 2 of 35624 endpoints miss

The functional SDC takes both resets as asynchronous, with no hold, while the
shift SDC times them from the tester's shift clock. The two first stages on
``axi_rst_n`` were clocked 56 ps after the mean. After the tree, the flow
now takes back the hold exception on the reset ports and gives them a minimum
input delay of zero from the mean clock arrival, as the shift SDC does, so
that hold repair covers them.

Our clock tree check failed on skew, 82 ps against 80: the SRAM clock pins
arrived between 193 and 309 ps, against a target of 226. The hook-up chose,
among tree nets of the right arrival, the one with the nearest sink; for a
trunk net that sink lay up to 80 um from the net's driver, and the wire to
the new buffer added the delay. It also slowed the other loads of that net,
such as the clock gate of ``u_shadow_buffer.gen_entry[8]``, whose flops
arrived at 370 ps in the stage estimate. The hook-up now measures the
distance to the net's driver and corrects in four passes instead of two.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - sign-off setup, func at SS / TT / FF (ps)
     - +48.6 / +102.2 / +106.4
   * - sign-off hold, func at SS / TT / FF (ps)
     - +37.3 / +23.6 / +13.0
   * - sign-off hold, shift at SS / TT / FF (ps)
     - -41.7 / -36.9 / -35.3 (2 endpoints)
   * - clk skew, SRAM inner 50 ps included (ps)
     - 82.0
   * - router violations
     - 0
