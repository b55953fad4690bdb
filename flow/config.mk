FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# DESIGN
export DESIGN_NAME = bpu
export DESIGN_NICKNAME = bpu
export PLATFORM = asap7

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/bpu.synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export BPU_SDC_FILE ?= $(SDC_FILE)
# The functional SDC leaves the scan ports free, with port delays, so that
# hold repair and port buffering also serve the shift paths. Under case
# analysis the chain inputs were neither timed nor buffered.
export SCAN_FREE = 1

# LIBRARIES
# Every Vt that synthesis may pick is loaded. The SRAM has a typical view only,
# so it stands in both corners. The sensor's views are the project's own.
export ASAP7_USE_VT ?= RVT LVT SLVT
export CORNER = WC
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SENSOR_LEF ?= $(PROJECT_DIR)/views/droop_sensor.lef
export SENSOR_SLOW_LIB ?= $(PROJECT_DIR)/views/droop_sensor_ss.lib
export SENSOR_FAST_LIB ?= $(PROJECT_DIR)/views/droop_sensor_ff.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(SENSOR_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(SENSOR_SLOW_LIB)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(SENSOR_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(SENSOR_FAST_LIB)
# Neither the SRAM nor the sensor has a layout, so both stay empty cells in
# the GDS. The setting is one regular expression.
export GDS_ALLOW_EMPTY = (fake.*|droop_sensor)

# FLOORPLAN
# The floorplan hook swaps in the scan flops and sizes the core from the
# result at 54% utilization and 1.6:1. CORE_UTILIZATION only seeds the first
# floorplan, which the hook replaces.
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2.16
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

# MACROS AND SENSOR
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl

# PINS
# West and east pins are on M6, which passes over the SRAM columns that stand
# flush with those edges. On M4 they could only leave the die between the
# columns and the corners, and crowded there.
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/io.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M5

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# The placer judges congestion by global routes, so it gets the router's
# layers and capacities, and keeps demand under 85% of them.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_route.tcl
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85
export PLACE_DENSITY_LB_ADDON = 0.10
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Hold is repaired to 15 ps (SDC units) at every corner: with 5 ps, the fast
# corner lost 9 ps from global route to extraction and failed by 4 ps on port
# inputs.
export HOLD_SLACK_MARGIN = 15

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 60 \
  -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx12f_ASAP7_75t_L

# ROUTING
# Signals stay on M1 to M7; M8 and M9 carry supply only.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
