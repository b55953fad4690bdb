SRAM read and write clocks
==========================

In the low-power grade each SRAM's ``rclk`` and ``wclk`` are driven by two
clock gates (``u_read_gate`` and ``u_write_gate``) hung side by side on one
tree net. No timing check orders the two pins, and a lookup that reads a
word at the edge at which a commit writes it must still read the old word.
The new check ``checks/sram_clocks.tcl`` (``make check-sram-clocks``) reports
the rising-edge arrival at both pins of all 17 ``fakeregfile_128x64``
instances with propagated clocks and the routed block's parasitics, and
holds their difference within the specification's 10 ps at the slow and at
the fast corner. Each corner is a session of its own that loads only that
corner's libraries: the kit's SS or FF NLDM libraries, the macro's single
Liberty and the sensor's SS or FF view. The arrivals are nominal, with the
derates set aside as for the insertion check.

What was run
------------

The low-power grade's routed database as ``make low-power-final`` left it
(``build/low-power/layout/bpu_final.def``). No layout was rebuilt.

* Sign-off's parasitics came from one partial run, which extracted them
  afresh from that DEF and passed its eight timing checks (setup +86.6 ps,
  hold +9.3 ps)::

    signoff run signoff/bpu_low_power.toml --only timing --out build/signoff/bpu_low_power -j 4
    SIGNOFF PARTIAL bpu_low_power (not signed off): 8 passed; not run: lock, design, ...

* The check then ran on sign-off's SPEF, ``parasitics/SS.spef`` at the slow
  corner and ``parasitics/FF.spef`` at the fast one, in 3.2 minutes for
  both::

    make check-sram-clocks CHECK_DEF=build/low-power/layout/bpu_final.def \
      CHECK_FLOORPLAN_DEF=build/low-power/layout/bpu_floorplan.def \
      CHECK_SIGNOFF=build/signoff/bpu_low_power CHECK_LOGS=build/checks/low-power

* It ran once more with our own extraction of the same DEF
  (``CHECK_PARASITICS=extract``), about 2.3 minutes a corner.

The kit has one set of RC rules, so the two SPEF files are identical, byte
for byte, and sign-off notes that one set serves both corners. Our own
extraction at the fast corner uses the same rules. The fast corner
therefore differs from the slow one in its cell and macro views only.

Results
-------

With sign-off's SPEF::

  == sram_clocks slow
  parasitics: signoff .../build/signoff/bpu_low_power/parasitics/SS.spef
  FIGURE sram_clock_difference_slow_ps 1.4 at u_sram_tage1_hi.u_macro (bound 10.0)
  PASS
  == sram_clocks fast
  parasitics: signoff .../build/signoff/bpu_low_power/parasitics/FF.spef
  FIGURE sram_clock_difference_fast_ps 1.8 at u_sram_tage1_hi.u_macro (bound 10.0)
  PASS

Our own extraction gives 1.3 ps at SS and 1.1 ps at FF, both at
``u_sram_btb1_lo``, and passes too. A pair's difference moves by at most
0.9 ps between the two extractions (``tage1_hi`` at FF).

=================  =======  =======  =========  =======  =======  =========  ======================
SRAM               SS rclk  SS wclk  SS diff.   FF rclk  FF wclk  FF diff.   tree net of both gates
=================  =======  =======  =========  =======  =======  =========  ======================
``base``           221.5    221.6    -0.1       140.8    140.8    -0.1       ``clknet_3_0_0_clk``
``btb0_hi``        217.2    217.9    -0.7       129.7    130.1    -0.4       ``clknet_4_2_0_clk``
``btb0_lo``        228.6    229.2    -0.6       142.4    142.8    -0.3       ``clknet_leaf_10_clk``
``btb1_hi``        212.6    213.6    -1.0       131.1    131.8    -0.7       ``clknet_leaf_8_clk``
``btb1_lo``        227.2    228.3    -1.1       140.8    141.8    -1.0       ``clknet_leaf_10_clk``
``btb2_hi``        215.0    216.1    -1.1       127.1    128.0    -0.9       ``clknet_leaf_10_clk``
``btb2_lo``        218.5    219.2    -0.6       131.3    131.8    -0.5       ``clknet_leaf_10_clk``
``btb3_hi``        206.5    206.4    +0.1       124.2    124.1    +0.1       ``clknet_leaf_8_clk``
``btb3_lo``        208.0    208.0    +0.1       126.0    126.0    +0.1       ``clknet_leaf_8_clk``
``tage1_hi``       206.0    204.6    +1.4       123.1    121.4    +1.8       ``clknet_3_0_0_clk``
``tage1_lo``       199.5    199.9    -0.4       123.8    124.0    -0.2       ``clknet_leaf_1_clk``
``tage2_hi``       207.0    207.1    -0.2       124.6    124.4    +0.2       ``clknet_3_0_0_clk``
``tage2_lo``       197.1    198.3    -1.2       121.2    122.2    -1.0       ``clknet_leaf_1_clk``
``tage3_hi``       210.8    211.8    -1.0       129.1    129.9    -0.8       ``clknet_3_0_0_clk``
``tage3_lo``       212.1    212.2    -0.1       125.9    125.7    +0.2       ``clknet_leaf_16_clk``
``tage4_hi``       217.9    217.9    -0.0       132.2    132.2    -0.0       ``clknet_leaf_16_clk``
``tage4_lo``       219.4    219.3    +0.0       138.5    138.4    +0.1       ``clknet_3_0_0_clk``
=================  =======  =======  =========  =======  =======  =========  ======================

Arrivals in ps, each SRAM's instance ``u_sram_NAME.u_macro``, difference
rclk less wclk. A positive difference has the write edge first, which is
the order that would threaten the old word. At SS four SRAMs have it, by at
most 1.4 ps (``tage1_hi``). The two paths share everything up to the tree
net, and differ only in the wire to each gate, the gate and its wire to the
pin, so the differences stay within 2 ps at both corners.

Bad inputs
----------

A copy of the routed database had ``u_sram_tage1_hi.u_write_gate``'s clock
pin moved from ``clknet_3_0_0_clk`` to ``clknet_leaf_17_clk``, a later tree
net driven about 8 um from the gate, and both nets routed again by the router
(scratch DEF outside the repository, fillers left out). The check, with our
own extraction of that DEF, failed at both corners::

  sram u_sram_tage1_hi.u_macro    rclk  197.4 ps  wclk  234.8 ps  rclk-wclk  -37.4 ps  gates on clknet_3_0_0_clk and clknet_leaf_17_clk
  FIGURE sram_clock_difference_slow_ps 37.4 at u_sram_tage1_hi.u_macro (bound 10.0)
  miss: u_sram_tage1_hi.u_macro rclk and wclk 37.40 ps apart at slow, over 10.0 ps
  FAIL
  FIGURE sram_clock_difference_fast_ps 18.2 at u_sram_tage1_hi.u_macro (bound 10.0)
  miss: u_sram_tage1_hi.u_macro rclk and wclk 18.23 ps apart at fast, over 10.0 ps
  FAIL

On the real database with the bound tightened to 1 ps
(``SRAM_CLOCK_DIFFERENCE_MAX_PS=1.0``) and sign-off's SPEF it failed with
four SRAMs at SS and two at FF::

  miss: u_sram_btb1_lo.u_macro rclk and wclk 1.09 ps apart at slow, over 1.0 ps
  miss: u_sram_btb2_hi.u_macro rclk and wclk 1.11 ps apart at slow, over 1.0 ps
  miss: u_sram_tage1_hi.u_macro rclk and wclk 1.41 ps apart at slow, over 1.0 ps
  miss: u_sram_tage2_lo.u_macro rclk and wclk 1.18 ps apart at slow, over 1.0 ps
  FAIL
  miss: u_sram_tage1_hi.u_macro rclk and wclk 1.76 ps apart at fast, over 1.0 ps
  miss: u_sram_tage2_lo.u_macro rclk and wclk 1.03 ps apart at fast, over 1.0 ps
  FAIL

Not run
-------

* Release 1.0's layout (``build/layout/bpu_final.def``) does not exist on
  this machine, nor do the final DEFs of releases 1.1 to 1.3, and none was
  rebuilt. There both SRAM pins share one buffer's net, so the check is
  expected to pass with the wire's difference alone, but it has not been
  run on such a database.
* The sign-off folder came from ``--only timing``, not from a whole
  sign-off of the low-power grade.
* The check's verdict uses nominal arrivals. The on-chip variation of the
  two unshared gates is left to the margin of the bound.
