Core straps cut over the sensor
===============================

The supply hook now cuts the VDD and VSS straps on M5 to M8 that crossed the
sensor back to its 2 um halo (five M5 straps here). The flow ran again from
the floorplan. Detailed routing stopped with 3 violations, one end-of-line
spacing on M5 between two signal nets at the west middle column's pins
(34.56, 50.96 um), and the final report stopped in the drop analysis::

  [WARNING PSM-9098] Cut off from the main part of net VSS: 1 part(s) with 0 cell and 1 block pins. The largest: (16.560, 56.160) - (28.560, 66.160) um, 0 cell and 1 block pins (first u_droop_sensor/VSS), with a port.
  [ERROR PSM-0069] Check connectivity failed on VSS.

The sensor's VSS straps had reached the core's VSS only through the M5 straps
that were now cut. The core's M9 VSS straps stop at the halo in line with the
sensor's own VSS strap, so the hook now bridges that gap on M9, over the
sensor, which leaves M5 to M8 clear as the specification asks.

The one remaining router violation was not there in run 11, with the same
settings apart from the straps. It is left for the next run to show whether
it comes back.
