# RELEASE 1.2 SPARE CELLS
# The ECO script eco/spares.tcl places the spare groups on a copy of release
# 1.1's routed database under build/spares/layout (flow variant spares) and
# routes their tie nets; the report, GDS, DEF and netlist follow as for the
# release.
SPARES_DIR = $(PROJECT_DIR)/build/spares
SPARES_LAYOUT_DIR = $(SPARES_DIR)/layout
SPARES_RESULTS = $(SPARES_LAYOUT_DIR)/results/asap7/bpu/spares
SPARES_LOGS = $(SPARES_LAYOUT_DIR)/logs/asap7/bpu/spares
SPARES_REPORTS = $(SPARES_LAYOUT_DIR)/reports/asap7/bpu/spares
SPARES_START = 5_9_release
SPARES_EDITS = $(SPARES_LAYOUT_DIR)/spares_edits.txt
SPARES_DEF = $(SPARES_LAYOUT_DIR)/bpu_final.def

SPARES_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(SPARES_LAYOUT_DIR) \
  FLOW_VARIANT=spares \
  OPENROAD_EXE=$(LAYOUT_TOOL) \
  NUM_CORES=$(LAYOUT_CORES) \
  SYNTH_NETLIST_FILES=$(ECO_SYNTH_NETLIST) \
  SDC_FILE=$(LAYOUT_SDC) \
  BPU_SDC_FILE=$(LAYOUT_SDC) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  -o $(SPARES_RESULTS)/1_2_yosys.v -o $(SPARES_RESULTS)/1_2_yosys.sdc

.PHONY: spares-layout spares-check spares-list

# THE SPARES ON THE ROUTED DATABASE
# It starts from a copy of release 1.1's final database, and ends with the
# flow's final report and GDS of the variant.
SPARES_FINAL = $(SPARES_RESULTS)/6_final.odb
SPARES_STAMP = $(SPARES_DIR)/stamps/layout
$(call content_stamp,$(SPARES_STAMP),eco/spares.tcl eco/tag_hits.tcl flow/final_report.tcl,$(SPARES_FINAL))

spares-layout: $(SPARES_FINAL)

$(SPARES_FINAL): $(ECO_FINAL) $(SPARES_STAMP)
	$(call stamp_ran,$(SPARES_STAMP))
	rm -rf $(SPARES_LAYOUT_DIR)
	mkdir -p $(SPARES_RESULTS) $(SPARES_LOGS) $(SPARES_REPORTS)
	cp $(ECO_RESULTS)/6_final.odb $(SPARES_RESULTS)/$(SPARES_START).odb
	cp $(ECO_RESULTS)/6_final.sdc $(SPARES_RESULTS)/$(SPARES_START).sdc
	cp $(ECO_RESULTS)/6_final.sdc $(SPARES_RESULTS)/5_route.sdc
	touch $(SPARES_RESULTS)/1_2_yosys.v $(SPARES_RESULTS)/1_2_yosys.sdc
	SPARES_START=$(SPARES_START) SPARES_EDITS=$(SPARES_EDITS) \
	  $(SPARES_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/spares.tcl RUN_LOG_NAME_STEM=5_9_spares > $(SPARES_LOGS)/spares.log 2>&1 \
	  || { grep -E 'Error|ERROR' $(SPARES_LOGS)/spares.log | head; exit 1; }
	grep -E 'new cells|tie nets' $(SPARES_EDITS)
	$(SPARES_ORFS) do-6_final.sdc do-6_report
	$(SPARES_ORFS) do-gds
	cd $(SPARES_LAYOUT_DIR) && LAYOUT_ODB=$(SPARES_FINAL) LAYOUT_DEF_OUT=$(SPARES_DEF) \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_DEF) > $(SPARES_LOGS)/def_final.log 2>&1
	cd $(SPARES_LAYOUT_DIR) && LAYOUT_ODB=$(SPARES_FINAL) LAYOUT_VERILOG=$(SPARES_LAYOUT_DIR)/bpu_final.v \
	  $(LAYOUT_TOOL) -exit $(PROJECT_DIR)/tools/layout_netlist.tcl > $(SPARES_LOGS)/netlist_final.log 2>&1

# the plan held against the final DEF and the edit list
spares-check: export SPARES_EDITS := $(SPARES_EDITS)
spares-check: CHECK_DEF = $(SPARES_DEF)
spares-check: CHECK_LOGS = $(SPARES_DIR)/checks
spares-check:
	$(call run_check,spares_plan)

# SPARE-CELL LIST
# One line a spare of the DEF given, with whether a later ECO has used it.
SPARE_LIST_DEF ?= $(SPARES_DEF)
SPARE_LIST_CSV ?= $(SPARES_LAYOUT_DIR)/spares.csv
spares-list:
	mkdir -p $(dir $(SPARE_LIST_CSV))
	SPARE_LIST_DEF=$(SPARE_LIST_DEF) SPARE_LIST_CSV=$(SPARE_LIST_CSV) SPARE_LIST_LEFS="$(LAYOUT_LEFS)" \
	  $(LAYOUT_TOOL) -exit $(PROJECT_DIR)/tools/spare_list.tcl > $(SPARE_LIST_CSV).log 2>&1 \
	  || { tail -5 $(SPARE_LIST_CSV).log; exit 1; }
	@tail -1 $(SPARE_LIST_CSV).log
