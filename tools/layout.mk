# LAYOUT
# The stock ORFS stages run on laypnr, from the synthesized netlist and the
# functional SDC. Each stage keeps its database under build/layout and a DEF of
# it, since OpenROAD can't read laypnr's databases.
PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
LAYOUT_DIR ?= $(PROJECT_DIR)/build/layout
LAYOUT_NETLIST ?= $(PROJECT_DIR)/build/synth/bpu.synth.v
LAYOUT_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
LAYOUT_CORES ?= 8
LAYOUT_TOOL ?= $(shell command -v laypnr)
PICTURE_TOOL ?= $(shell command -v openroad)

LAYOUT_RESULTS = $(LAYOUT_DIR)/results/asap7/bpu/base
LAYOUT_LOGS = $(LAYOUT_DIR)/logs/asap7/bpu/base

# DFFHQx4 has no scan twin, and the platform's own list is replaced on the
# command line only.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(LAYOUT_DIR) \
  OPENROAD_EXE=$(LAYOUT_TOOL) \
  NUM_CORES=$(LAYOUT_CORES) \
  SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) \
  SDC_FILE=$(LAYOUT_SDC) \
  BPU_SDC_FILE=$(LAYOUT_SDC) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

PLATFORM_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SENSOR_LEF ?= $(PROJECT_DIR)/views/droop_sensor.lef
LAYOUT_LEFS = $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_LEF_DIR)/fakeregfile_128x64.lef $(SENSOR_LEF)

LAYOUT_DEF = $(PROJECT_DIR)/tools/layout_def.tcl
LAYOUT_PICTURE = $(PROJECT_DIR)/tools/layout_picture.tcl

define layout_export
	cd $(LAYOUT_DIR) && LAYOUT_ODB=$(LAYOUT_RESULTS)/$(1).odb LAYOUT_DEF_OUT=$(LAYOUT_DIR)/bpu_$(2).def \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_DEF) > $(LAYOUT_LOGS)/def_$(2).log 2>&1
endef

.PHONY: layout-netlist floorplan place cts route final layout-picture layout-check layout-report

# netlist and SDC enter the flow as its synthesis results
layout-netlist: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	cp -p $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp -p $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

floorplan: layout-netlist
	$(ORFS) floorplan
	$(call layout_export,2_floorplan,floorplan)

place: floorplan
	$(ORFS) place
	$(call layout_export,3_place,place)

cts: place
	$(ORFS) cts
	$(call layout_export,4_cts,cts)

route: cts
	$(ORFS) route
	$(call layout_export,5_route,route)

final: route
	$(ORFS) finish
	$(call layout_export,6_final,final)

# a picture of the last DEF written, for the README and for review
LAYOUT_STAGE ?= place
layout-picture:
	cd $(LAYOUT_DIR) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF_IN=$(LAYOUT_DIR)/bpu_$(LAYOUT_STAGE).def \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  LAYOUT_PNG=$(LAYOUT_DIR)/bpu_$(LAYOUT_STAGE).png \
	  $(PICTURE_TOOL) -exit -no_splash $(LAYOUT_PICTURE) > $(LAYOUT_LOGS)/picture_$(LAYOUT_STAGE).log 2>&1

# timing of a saved stage at one corner, as sign-off reads it
REPORT_STAGE ?= place
REPORT_CORNER ?= slow
report_odb = $(LAYOUT_RESULTS)/$(word $(1),2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final).odb
REPORT_ODB = $(call report_odb,$(if $(filter floorplan,$(REPORT_STAGE)),1,$(if $(filter place,$(REPORT_STAGE)),2,$(if $(filter cts,$(REPORT_STAGE)),3,$(if $(filter grt,$(REPORT_STAGE)),4,$(if $(filter route,$(REPORT_STAGE)),5,6))))))
layout-report:
	cd $(LAYOUT_DIR) && REPORT_LIBS="$(call layout_setting,$(if $(filter fast,$(REPORT_CORNER)),FAST,SLOW)_LIB_FILES)" \
	  REPORT_ODB=$(REPORT_ODB) REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNER=$(REPORT_CORNER) \
	  REPORT_SDC=$(LAYOUT_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYOUT_TOOL) -exit $(PROJECT_DIR)/flow/stage_report.tcl > $(LAYOUT_DIR)/bpu_$(REPORT_STAGE)_$(REPORT_CORNER).rpt 2>&1
	grep -E '^(STAGE|worst slack|tns|cells|flavour)' $(LAYOUT_DIR)/bpu_$(REPORT_STAGE)_$(REPORT_CORNER).rpt

# floorplan and scan targets on the placed design
# the routing layers are checked as the flow's configuration sets them
LAYOUT_CHECK_ODB ?= $(LAYOUT_RESULTS)/3_place.odb
layout_setting = $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
layout-check:
	cd $(LAYOUT_DIR) && LAYOUT_ODB=$(LAYOUT_CHECK_ODB) \
	  MIN_ROUTING_LAYER=$(call layout_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call layout_setting,MAX_ROUTING_LAYER) \
	  $(LAYOUT_TOOL) -exit $(PROJECT_DIR)/flow/check_floorplan.tcl
