# The low-power grade runs the flow of the 950 MHz grade at release 1.2's
# clock, with the changes below.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../950/config.mk
LOW_POWER_DIR := $(FLOW_DIR)/low_power

# SRAM CLOCK GATES
# Sized and fixed beside their SRAM pins before global placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LOW_POWER_DIR)/gates.tcl

# CLOCK TREE
# The gates' clock pins are held back from the tree builder and hung on the
# register tree after it.
export PRE_CTS_TCL = $(LOW_POWER_DIR)/cts.tcl
export POST_CTS_TCL = $(LOW_POWER_DIR)/post_cts.tcl

# SPARE CELLS
# Release 1.2's plan, with a wider search around an anchor that falls inside
# an SRAM.
export PRE_DETAIL_PLACE_TCL = $(LOW_POWER_DIR)/spares.tcl
