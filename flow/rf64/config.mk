# The 64-word derivative (release 1.7) runs the flow of the compact grade on
# the 64-word register file, with the changes below.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../compact/config.mk
RF64_DIR := $(FLOW_DIR)/rf64

# LIBRARIES
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SRAM_MASTER = fakeregfile_64x64

# FLOORPLAN
# 65% starting utilization at 1.6 : 1 (die), see floorplan.tcl.
export CORE_UTILIZATION = 65
export FLOORPLAN_UTILIZATION_PCT = 65
export POST_FLOORPLAN_TCL = $(RF64_DIR)/floorplan.tcl

# MACROS
# The released columns with their rows spread apart (macros.tcl).
export MACRO_PLACEMENT_TCL = $(RF64_DIR)/macros.tcl

# PINS
# Release 1.4's edges and order, placed along the derivative's edges
# (pins.py).
export PIN_PLAN = $(RF64_DIR)/pins.txt
export PRE_IO_PLACEMENT_TCL = $(RF64_DIR)/io.tcl
export POST_IO_PLACEMENT_TCL = $(RF64_DIR)/io_status.tcl

# CLOCK TREE
# Each SRAM's pair of clock gates gets a clock buffer of its own, fed at the
# driver of a tree net (post_cts.tcl).
export POST_CTS_TCL = $(RF64_DIR)/post_cts.tcl

# SPARE CELLS
# Release 1.2's plan with a fifth grid column at the east edge (spares.tcl).
export PRE_DETAIL_PLACE_TCL = $(RF64_DIR)/spares.tcl
