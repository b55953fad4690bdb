Via inside an SRAM edge
=======================

With the flow started again from the synthesis results and the west pins
placed by the pin script, detailed routing left 3 violations, all on one net
of a BTB column (``u_sram_btb0_hi``, R0, pins to the west)::

  Short  _11541_ and VDD  (188.328, 18.912) - (188.364, 18.936) on M4
  Lef58SpacingEndOfLine  _11541_ and u_sram_btb0_hi.u_macro  on M4

and the extraction in the final report refused the short
(``RCX-0577``). The router had left the pin ``rdata_out[56]`` eastward,
into the SRAM, to the first M5 track inside its edge, 24 nm past the pin
centre. The via's M4 landing reached the SRAM's M4 obstruction and the VDD
supply pin that runs in line with this signal pin. Run 13's markers, two
vias on the first M5 track outside the pins of the west middle column, were
the same kind of escape at a crowded pin edge.

M5 is now closed over the first 0.3 um inside the pin edge of every SRAM, so
that every pin is left along M4 to the outside, as the column offsets
intended. The SRAM grid loses the one M5 strap pair that fell in that strip.
