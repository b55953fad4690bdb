SRAM clock pins joined by arrival
=================================

The tree now uses LVT buffers, and each SRAM and the sensor get a BUFx8
beside their clock pins. Its input joins the ungated register tree at the
nearest net whose arrival brings the pins to their target, and two further
passes move it to the net that corrects the measured error. LVT is not
limited by the specification, and the tree is 2% of the cells.

With a fixed SRAM target of 265 ps the register tree fell from 322-349 ps to
244-272 ps and the SRAM pins arrived at 239 to 287 ps with 68 ps of slew at
SS. The pins were then later than the flops' inner clock would be, since the
plan assumes 50 ps of insertion inside each SRAM. We now derive the SRAM
target from the flops: their mean arrival less 50 ps (220 ps here), and the
sensor, which has no inner insertion, at the mean itself.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (RVT, leaf parent)
     - run 2 (LVT, by arrival)
   * - register tree latency (ps)
     - 322 - 349
     - 244 - 272
   * - SRAM pins (ps)
     - 428
     - 239 - 287
   * - SRAM pin slew at SS (ps)
     - 148
     - 68
   * - hold buffers
     - 7,397
     - 4,326
   * - setup WNS at SS (ps)
     - +31.5
     - +37.4

Of the 4,326 hold buffers, 3,581 sit on scan inputs (``SI``), 451 on data
inputs, 93 before SRAM pins and 5 before the sensor. The chains link
neighbouring flops of different leaf clusters, so their hold repair is
expected. The SRAM pin slew of 68 ps at SS is not yet checked against
sign-off's 60 ps limit at the typical corner.
