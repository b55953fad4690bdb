# RELEASE 1.2 METAL ECO
# The patches in eco/metal/ are applied after release 1.1's to a copy of the
# released RTL, model and bench in build/metal/src, which is synthesized for
# equivalence only. The layout keeps the spares base's netlist with the edits
# of eco/metal.tcl, made in metal alone.
METAL_DIR = $(PROJECT_DIR)/build/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/metal/*.patch))
METAL_DESIGN = $(METAL_SRC)/design.json
METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))' 2>/dev/null)
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_SYNTH_NETLIST = $(METAL_SYNTH_DIR)/bpu.synth.v
METAL_EQUIV_DIR = $(shell mkdir -p $(PROJECT_DIR)/build && cd $(PROJECT_DIR)/build && pwd -P)/metal/equiv

.PHONY: metal-src metal-synth metal-equiv-synth

# PATCHED SOURCES
METAL_SRC_STAMP = $(METAL_DIR)/stamps/src
$(call content_stamp,$(METAL_SRC_STAMP),$(ECO_PATCHES) $(METAL_PATCHES) $(RTL_FILES) design.json \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["bench"]["files"]))'),$(METAL_DESIGN))

metal-src: $(METAL_DESIGN)

$(METAL_DESIGN): $(METAL_SRC_STAMP)
	$(call stamp_ran,$(METAL_SRC_STAMP))
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cd $(PROJECT_DIR) && cp -r rtl model tb design.json $(METAL_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2]; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(sys.argv[1], "w"), indent=2)' \
	  $(METAL_DESIGN) $(patsubst $(PROJECT_DIR)/%,%,$(METAL_SRC))/

# SYNTHESIS OF THE PATCHED RTL
metal-synth: $(METAL_SYNTH_NETLIST)

$(METAL_SYNTH_NETLIST): $(METAL_DESIGN) tools/synth.tcl $(SYNTH_SDC)
	mkdir -p $(METAL_SYNTH_DIR)
	cd $(PROJECT_DIR) && $(SYNTH_TOOL) tools/synth.tcl $(METAL_SYNTH_DIR) $(SYNTH_SDC) $(METAL_RTL_FILES) \
	  > $(METAL_SYNTH_DIR)/bpu.synth.log 2>&1 || { tail -20 $(METAL_SYNTH_DIR)/bpu.synth.log; exit 1; }
	cat $(METAL_SYNTH_DIR)/bpu.flavours.rpt

define metal_reference
	$(SYNTH_TOOL) ref --top bpu $(addprefix --lib ,$(SYNTH_LIBS)) -o $(1) --findings $(1).found $(2) \
	  $(addprefix $(PROJECT_DIR)/,$(METAL_RTL_FILES)) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

metal-equiv-synth: $(METAL_EQUIV_DIR)/synth.proved

$(METAL_EQUIV_DIR)/synth.proved: $(METAL_SYNTH_NETLIST)
	rm -rf $(METAL_EQUIV_DIR)/synth
	mkdir -p $(METAL_EQUIV_DIR)/synth/in
	cp $(METAL_SYNTH_NETLIST) $(METAL_EQUIV_DIR)/synth/in/net.v
	cp -r $(METAL_SYNTH_DIR)/stages $(METAL_EQUIV_DIR)/synth/in/stages
	$(call metal_reference,$(METAL_EQUIV_DIR)/synth/in/ref.v,)
	$(call equiv_job,$(METAL_EQUIV_DIR)/synth)
	touch $@

# THE METAL ECO ON THE SPARES BASE
# It starts from a copy of the spares base's final database. The edits use
# spare cells alone, and only the nets they touch are routed again, below M5,
# in scratch sessions of the router; the report, GDS, DEF and netlist follow
# as for the release.
METAL_LAYOUT_DIR = $(METAL_DIR)/layout
METAL_RESULTS = $(METAL_LAYOUT_DIR)/results/asap7/bpu/metal
METAL_LOGS = $(METAL_LAYOUT_DIR)/logs/asap7/bpu/metal
METAL_REPORTS = $(METAL_LAYOUT_DIR)/reports/asap7/bpu/metal
METAL_START = 5_9_spares
METAL_EDITS = $(METAL_LAYOUT_DIR)/metal_edits.txt
METAL_CHANGED = $(METAL_LAYOUT_DIR)/metal_changed.txt
METAL_DEF = $(METAL_LAYOUT_DIR)/bpu_final.def
METAL_FINAL = $(METAL_RESULTS)/6_final.odb

METAL_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(METAL_LAYOUT_DIR) \
  FLOW_VARIANT=metal \
  OPENROAD_EXE=$(LAYOUT_TOOL) \
  NUM_CORES=$(LAYOUT_CORES) \
  SYNTH_NETLIST_FILES=$(ECO_SYNTH_NETLIST) \
  SDC_FILE=$(LAYOUT_SDC) \
  BPU_SDC_FILE=$(LAYOUT_SDC) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  -o $(METAL_RESULTS)/1_2_yosys.v -o $(METAL_RESULTS)/1_2_yosys.sdc

.PHONY: metal-layout metal-layers

METAL_STAMP = $(METAL_DIR)/stamps/layout
$(call content_stamp,$(METAL_STAMP),eco/metal.tcl eco/metal_route.tcl eco/tag_hits.tcl flow/final_report.tcl,$(METAL_FINAL))

metal-layout: $(METAL_FINAL)

$(METAL_FINAL): $(SPARES_FINAL) $(METAL_STAMP)
	$(call stamp_ran,$(METAL_STAMP))
	rm -rf $(METAL_LAYOUT_DIR)
	mkdir -p $(METAL_RESULTS) $(METAL_LOGS) $(METAL_REPORTS)
	cp $(SPARES_RESULTS)/6_final.odb $(METAL_RESULTS)/$(METAL_START).odb
	cp $(SPARES_RESULTS)/6_final.sdc $(METAL_RESULTS)/$(METAL_START).sdc
	cp $(SPARES_RESULTS)/6_final.sdc $(METAL_RESULTS)/5_route.sdc
	touch $(METAL_RESULTS)/1_2_yosys.v $(METAL_RESULTS)/1_2_yosys.sdc
	METAL_START=$(METAL_START) METAL_EDITS=$(METAL_EDITS) METAL_CHANGED=$(METAL_CHANGED) \
	  METAL_ROUTE=$(PROJECT_DIR)/eco/metal_route.tcl METAL_ROUTE_WORK=$(METAL_LAYOUT_DIR)/route \
	  $(METAL_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/metal.tcl RUN_LOG_NAME_STEM=5_9_metal > $(METAL_LOGS)/metal.log 2>&1 \
	  || { grep -E 'Error|ERROR' $(METAL_LOGS)/metal.log | head; exit 1; }
	grep -E 'spares used|nets touched|nets by routing status' $(METAL_EDITS)
	$(METAL_ORFS) do-6_final.sdc do-6_report
	$(METAL_ORFS) do-gds
	cd $(METAL_LAYOUT_DIR) && LAYOUT_ODB=$(METAL_FINAL) LAYOUT_DEF_OUT=$(METAL_DEF) \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_DEF) > $(METAL_LOGS)/def_final.log 2>&1
	cd $(METAL_LAYOUT_DIR) && LAYOUT_ODB=$(METAL_FINAL) LAYOUT_VERILOG=$(METAL_LAYOUT_DIR)/bpu_final.v \
	  $(LAYOUT_TOOL) -exit $(PROJECT_DIR)/tools/layout_netlist.tcl > $(METAL_LOGS)/netlist_final.log 2>&1

# Every layer at and above M5 and every unchanged net keeps its wiring.
metal-layers: $(METAL_FINAL)
	python3 $(PROJECT_DIR)/eco/compare_layers.py $(SPARES_DEF) $(METAL_DEF) --changed $(METAL_CHANGED) \
	  --lef $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef > $(METAL_LAYOUT_DIR)/layers.txt 2>&1; status=$$?; \
	  tail -12 $(METAL_LAYOUT_DIR)/layers.txt; exit $$status
