# The 950 MHz grade runs the flow of release 1.0 with the changes below.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../config.mk
GRADE_DIR := $(FLOW_DIR)/950

# PINS
# Layer, shape and place of every signal pin as in release 1.2.
export PRE_IO_PLACEMENT_TCL = $(GRADE_DIR)/io.tcl
export POST_IO_PLACEMENT_TCL = $(GRADE_DIR)/io_status.tcl

# SPARE CELLS
# The groups are packed on free sites after the timing repair of placement
# and before legalization.
export PRE_DETAIL_PLACE_TCL = $(GRADE_DIR)/spares.tcl

# CLOCK TREE
# The port buffers are held before the repair that follows the tree.
export PRE_CTS_TCL = $(GRADE_DIR)/cts.tcl
