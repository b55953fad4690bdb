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
LAYOUT_CONFIG ?= $(PROJECT_DIR)/flow/config.mk
LAYOUT_TOOL ?= $(shell command -v laypnr)
PICTURE_TOOL ?= $(shell command -v openroad)

LAYOUT_RESULTS = $(LAYOUT_DIR)/results/asap7/bpu/base
LAYOUT_LOGS = $(LAYOUT_DIR)/logs/asap7/bpu/base

# DFFHQx4 has no scan twin, and the platform's own list is replaced on the
# command line only.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The flow's do- targets list their steps without ordering them, so the flow runs one job at a time.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAYOUT_CONFIG) \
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
  $(PLATFORM_LEF_DIR)/$(SRAM_MASTER).lef $(SENSOR_LEF)

LAYOUT_DEF = $(PROJECT_DIR)/tools/layout_def.tcl
LAYOUT_PICTURE = $(PROJECT_DIR)/tools/layout_picture.tcl

define layout_export
	cd $(LAYOUT_DIR) && LAYOUT_ODB=$(LAYOUT_RESULTS)/$(1).odb LAYOUT_DEF_OUT=$(LAYOUT_DIR)/bpu_$(2).def \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_DEF) > $(LAYOUT_LOGS)/def_$(2).log 2>&1
endef

.PHONY: layout-netlist floorplan place cts grt route final layout-picture readme-picture layout-check layout-report layout-views

# Each stage's database is a file target that depends on the database of the stage before it and on the
# content stamp of its own hooks, so an edit reruns the flow from the stage that it changed. The stage
# runs the flow's do- targets, which skip the flow's own comparison of dates, because in a fresh checkout
# the flow would take every hook as new and redo the earlier stages. Detailed routing has no hook of its
# own. The flow's clean target of a stage removes its results first.
LAYOUT_STAMPS = $(LAYOUT_DIR)/stamps
# Another configuration of the flow (a speed grade) names its own settings and hooks in LAYOUT_EXTRA_INPUTS,
# and any change to them starts it again from the floorplan.
FLOORPLAN_INPUTS = $(LAYOUT_SDC) $(SENSOR_LEF) views/droop_sensor_ss.lib views/droop_sensor_ff.lib flow/config.mk \
  $(addprefix flow/,floorplan.tcl scan_swap.tcl macros.tcl sensor.tcl pdn.tcl supply_pins.tcl) $(LAYOUT_EXTRA_INPUTS)
$(call content_stamp,$(LAYOUT_STAMPS)/netlist,$(LAYOUT_SDC) flow/config.mk $(LAYOUT_EXTRA_INPUTS),$(LAYOUT_RESULTS)/1_2_yosys.v)
$(call content_stamp,$(LAYOUT_STAMPS)/floorplan,$(FLOORPLAN_INPUTS),$(LAYOUT_RESULTS)/2_floorplan.odb,$(LAYOUT_DONT_USE))
$(call content_stamp,$(LAYOUT_STAMPS)/place,$(addprefix flow/,io.tcl scan_stitch.tcl global_route.tcl),$(LAYOUT_RESULTS)/3_place.odb)
$(call content_stamp,$(LAYOUT_STAMPS)/cts,$(addprefix flow/,cts.tcl post_cts.tcl),$(LAYOUT_RESULTS)/4_cts.odb)
$(call content_stamp,$(LAYOUT_STAMPS)/grt,flow/global_route.tcl,$(LAYOUT_RESULTS)/5_1_grt.odb)
$(call content_stamp,$(LAYOUT_STAMPS)/final,flow/final_report.tcl,$(LAYOUT_RESULTS)/6_final.odb)

# netlist and SDC enter the flow as its synthesis results; the flow reads the
# SDC as its configuration left it (SCAN_FREE), so a new configuration starts
# the flow again from there
layout-netlist: $(LAYOUT_RESULTS)/1_2_yosys.v
$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST) $(LAYOUT_STAMPS)/netlist
	$(call stamp_ran,$(LAYOUT_STAMPS)/netlist)
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_LOGS)
	cp -p $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	cp -p $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	rm -f $(LAYOUT_RESULTS)/1_synth.odb $(LAYOUT_RESULTS)/1_synth.sdc
	touch $@

$(LAYOUT_RESULTS)/2_floorplan.odb: $(LAYOUT_RESULTS)/1_2_yosys.v $(LAYOUT_STAMPS)/floorplan
	$(call stamp_ran,$(LAYOUT_STAMPS)/floorplan)
	$(ORFS) clean_floorplan
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan
	$(call layout_export,2_floorplan,floorplan)

$(LAYOUT_RESULTS)/3_place.odb: $(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_STAMPS)/place
	$(call stamp_ran,$(LAYOUT_STAMPS)/place)
	$(ORFS) clean_place
	$(ORFS) do-place
	$(call layout_export,3_place,place)

$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_STAMPS)/cts
	$(call stamp_ran,$(LAYOUT_STAMPS)/cts)
	$(ORFS) clean_cts
	$(ORFS) do-cts
	$(call layout_export,4_cts,cts)

# global routing alone, where ideas are judged, then detailed routing
$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_STAMPS)/grt
	$(call stamp_ran,$(LAYOUT_STAMPS)/grt)
	$(ORFS) clean_route
	$(ORFS) do-grt
	$(call layout_export,5_1_grt,grt)

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call layout_export,5_route,route)

# the final database with its GDS; the DEF and the netlist are what sign-off reads
$(LAYOUT_RESULTS)/6_final.odb: $(LAYOUT_RESULTS)/5_route.odb $(LAYOUT_STAMPS)/final
	$(call stamp_ran,$(LAYOUT_STAMPS)/final)
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(call layout_export,6_final,final)
	cd $(LAYOUT_DIR) && LAYOUT_ODB=$(LAYOUT_RESULTS)/6_final.odb LAYOUT_VERILOG=$(LAYOUT_DIR)/bpu_final.v \
	  $(LAYOUT_TOOL) -exit $(PROJECT_DIR)/tools/layout_netlist.tcl > $(LAYOUT_LOGS)/netlist_final.log 2>&1

floorplan: $(LAYOUT_RESULTS)/2_floorplan.odb
place: $(LAYOUT_RESULTS)/3_place.odb
cts: $(LAYOUT_RESULTS)/4_cts.odb
grt: $(LAYOUT_RESULTS)/5_1_grt.odb
route: $(LAYOUT_RESULTS)/5_route.odb
final: $(LAYOUT_RESULTS)/6_final.odb

# a picture of the last DEF written, for the README and for review
LAYOUT_STAGE ?= place
layout-picture:
	cd $(LAYOUT_DIR) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF_IN=$(LAYOUT_DIR)/bpu_$(LAYOUT_STAGE).def \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  LAYOUT_PNG=$(LAYOUT_DIR)/bpu_$(LAYOUT_STAGE).png \
	  $(PICTURE_TOOL) -exit -no_splash $(LAYOUT_PICTURE) > $(LAYOUT_LOGS)/picture_$(LAYOUT_STAGE).log 2>&1

# The small picture of the routed block in doc/, committed with the README: cells and macros without the
# wires. It is stored with a palette, which takes it from about 800 kB to under 100 kB.
README_PICTURE ?= $(PROJECT_DIR)/doc/layout.png
README_PICTURE_DEF ?= $(LAYOUT_DIR)/bpu_final.def
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
readme-picture:
	cd $(LAYOUT_DIR) && QT_QPA_PLATFORM=offscreen LAYOUT_DEF_IN=$(README_PICTURE_DEF) \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" LAYOUT_RESOLUTION=0.2 LAYOUT_NO_WIRES=1 \
	  LAYOUT_PNG=$(abspath $(README_PICTURE)).full.png \
	  $(PICTURE_TOOL) -exit -no_splash $(LAYOUT_PICTURE) > $(LAYOUT_LOGS)/picture_readme.log 2>&1
	$(PICTURE_PYTHON) $(PROJECT_DIR)/tools/picture_palette.py $(abspath $(README_PICTURE)).full.png $(abspath $(README_PICTURE))
	rm $(abspath $(README_PICTURE)).full.png

# timing of a saved stage at one corner, as sign-off reads it
REPORT_STAGE ?= place
REPORT_CORNER ?= slow
stage_database_floorplan = 2_floorplan
stage_database_place = 3_place
stage_database_cts = 4_cts
stage_database_grt = 5_1_grt
stage_database_route = 5_route
stage_database_final = 6_final
REPORT_ODB ?= $(LAYOUT_RESULTS)/$(stage_database_$(REPORT_STAGE)).odb
layout-report:
	cd $(LAYOUT_DIR) && REPORT_LIBS="$(call layout_setting,$(if $(filter fast,$(REPORT_CORNER)),FAST,SLOW)_LIB_FILES)" \
	  REPORT_ODB=$(REPORT_ODB) REPORT_STAGE=$(REPORT_STAGE) REPORT_CORNER=$(REPORT_CORNER) \
	  REPORT_SDC=$(LAYOUT_SDC) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(LAYOUT_TOOL) -exit $(PROJECT_DIR)/flow/stage_report.tcl > $(LAYOUT_DIR)/bpu_$(REPORT_STAGE)_$(REPORT_CORNER).rpt 2>&1
	grep -E '^(STAGE|worst slack|tns|cells|flavour)' $(LAYOUT_DIR)/bpu_$(REPORT_STAGE)_$(REPORT_CORNER).rpt

# floorplan and scan targets on the placed design
# the routing layers are checked as the flow's configuration sets them
LAYOUT_CHECK_ODB ?= $(LAYOUT_RESULTS)/3_place.odb
LAYOUT_CHECK_SCRIPT ?= $(PROJECT_DIR)/flow/check_floorplan.tcl
layout_setting = $(shell $(ORFS) print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
layout-check:
	cd $(LAYOUT_DIR) && LAYOUT_ODB=$(LAYOUT_CHECK_ODB) \
	  MIN_ROUTING_LAYER=$(call layout_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call layout_setting,MAX_ROUTING_LAYER) \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_CHECK_SCRIPT)

# HAND-OFF VIEWS
# GDS, LEF abstract, netlist, SDC by mode, and a Liberty model and SPEF for
# each corner of the final layout, with the sensor's own views beside them.
# The models come from the functional SDC without its set_driving_cell line,
# since the clock port's driver would otherwise be counted into every arc.
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
override HANDOFF_DIR := $(abspath $(HANDOFF_DIR))
VIEW_ODB ?= $(LAYOUT_RESULTS)/6_final.odb
VIEW_GDS ?= $(LAYOUT_RESULTS)/6_final.gds
VIEW_NETLIST ?= $(LAYOUT_DIR)/bpu_final.v
VIEW_DEF ?= $(LAYOUT_DIR)/bpu_final.def
VIEW_CORNERS = ss tt ff
view_role_ss = slow
view_role_tt = typical
view_role_ff = fast
view_libs_ss = $(call layout_setting,SLOW_LIB_FILES)
view_libs_ff = $(call layout_setting,FAST_LIB_FILES)
view_libs_tt = $(call layout_setting,TC_NLDM_LIB_FILES) $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(SRAM_MASTER).lib \
  $(PROJECT_DIR)/views/droop_sensor_tt.lib
VIEW_SDC = $(HANDOFF_DIR)/models/func_models.sdc
LAYOUT_VIEWS_SCRIPT = $(PROJECT_DIR)/tools/layout_views.tcl
SENSOR_VIEWS = droop_sensor.lef $(foreach corner,$(VIEW_CORNERS),droop_sensor_$(corner).lib)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,bpu.gds bpu.lef bpu.v func.sdc shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),bpu_$(corner).lib bpu_$(corner).spef) $(SENSOR_VIEWS))

VIEW_SDC_DIR ?= $(PROJECT_DIR)/constraints
VIEW_STAMP = $(HANDOFF_DIR)/stamps/views
$(call content_stamp,$(VIEW_STAMP),$(LAYOUT_SDC) $(VIEW_SDC_DIR)/shift.sdc tools/layout_views.tcl \
  $(addprefix views/,$(SENSOR_VIEWS)),$(HANDOFF_DIR)/bpu.lef)

$(VIEW_SDC): $(VIEW_STAMP)
	$(call stamp_ran,$(VIEW_STAMP))
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $(LAYOUT_SDC) > $@
	! grep -n 'set_driving_cell' $@

# each corner's session writes its SPEF and then its model
$(HANDOFF_DIR)/bpu_%.lib $(HANDOFF_DIR)/bpu_%.spef: $(VIEW_ODB) $(VIEW_SDC) $(VIEW_STAMP)
	$(call stamp_ran,$(VIEW_STAMP))
	mkdir -p $(HANDOFF_DIR)/models
	cd $(HANDOFF_DIR)/models && VIEW_PART=$(view_role_$*) VIEW_CORNER=$* LAYOUT_ODB=$(VIEW_ODB) \
	  VIEW_LIBS="$(view_libs_$*)" VIEW_SDC=$(VIEW_SDC) VIEW_RCX=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  VIEW_SPEF=$(HANDOFF_DIR)/bpu_$*.spef VIEW_LIB=$@ \
	  $(LAYOUT_TOOL) -threads $(LAYOUT_CORES) -exit $(LAYOUT_VIEWS_SCRIPT) > $(HANDOFF_DIR)/models/views_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/models/views_$*.log; exit 1; }

$(HANDOFF_DIR)/bpu.lef: $(VIEW_ODB) $(VIEW_STAMP)
	$(call stamp_ran,$(VIEW_STAMP))
	mkdir -p $(HANDOFF_DIR)/models
	cd $(HANDOFF_DIR)/models && VIEW_PART=abstract LAYOUT_ODB=$(VIEW_ODB) VIEW_LEF=$@ \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_VIEWS_SCRIPT) > $(HANDOFF_DIR)/models/views_abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/models/views_abstract.log; exit 1; }

$(HANDOFF_DIR)/bpu.gds: $(VIEW_ODB)
	mkdir -p $(HANDOFF_DIR)
	cp $(VIEW_GDS) $@

$(HANDOFF_DIR)/bpu.v: $(VIEW_ODB)
	mkdir -p $(HANDOFF_DIR)
	cp $(VIEW_NETLIST) $@

$(HANDOFF_DIR)/%.sdc: $(VIEW_STAMP)
	$(call stamp_ran,$(VIEW_STAMP))
	cp $(VIEW_SDC_DIR)/$*.sdc $@

$(HANDOFF_DIR)/droop_sensor%: $(VIEW_STAMP)
	$(call stamp_ran,$(VIEW_STAMP))
	cp $(PROJECT_DIR)/views/droop_sensor$* $@

layout-views: $(HANDOFF_VIEWS)
