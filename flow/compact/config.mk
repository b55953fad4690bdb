# The compact grade (release 1.6) runs the flow of the low-power grade in a
# smaller outline, with the changes below.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../low_power/config.mk
COMPACT_DIR := $(FLOW_DIR)/compact

# FLOORPLAN
# 65% starting utilization at 1.6 : 1 (die), see floorplan.tcl.
export CORE_UTILIZATION = 65
export POST_FLOORPLAN_TCL = $(COMPACT_DIR)/floorplan.tcl

# PINS
# Every signal pin keeps its layer, shape, edge and order along the edge from
# release 1.4; its place is scaled to the new edge (pins.py).
export PRE_IO_PLACEMENT_TCL = $(COMPACT_DIR)/io.tcl
export POST_IO_PLACEMENT_TCL = $(COMPACT_DIR)/io_status.tcl

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = $(COMPACT_DIR)/place.tcl
export DONT_BUFFER_PORTS = 1

# CLOCK TREE
# SRAM gate pairs that the low-power grade's hook leaves off target get a
# buffer of their own (post_cts.tcl).
export POST_CTS_TCL = $(COMPACT_DIR)/post_cts.tcl
