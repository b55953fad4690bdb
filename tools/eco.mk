# RELEASE 1.1 ECO
# The patches in eco/ are applied to a copy of the released RTL, model and
# bench in build/eco/src, which is synthesized and proved on its own. The ECO
# script of eco/ edits a copy of the release's routed database under
# build/eco/layout (flow variant eco); the report, GDS, DEF and netlist follow
# as for the release.
ECO_DIR = $(PROJECT_DIR)/build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/*.patch))
ECO_DESIGN = $(ECO_SRC)/design.json
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/bpu.synth.v
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_RESULTS = $(ECO_LAYOUT_DIR)/results/asap7/bpu/eco
ECO_LOGS = $(ECO_LAYOUT_DIR)/logs/asap7/bpu/eco
ECO_REPORTS = $(ECO_LAYOUT_DIR)/reports/asap7/bpu/eco
ECO_START = 5_9_release
ECO_EQUIV_DIR = $(shell mkdir -p $(PROJECT_DIR)/build && cd $(PROJECT_DIR)/build && pwd -P)/eco/equiv

ECO_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
  WORK_HOME=$(ECO_LAYOUT_DIR) \
  FLOW_VARIANT=eco \
  OPENROAD_EXE=$(LAYOUT_TOOL) \
  NUM_CORES=$(LAYOUT_CORES) \
  SYNTH_NETLIST_FILES=$(ECO_SYNTH_NETLIST) \
  SDC_FILE=$(LAYOUT_SDC) \
  BPU_SDC_FILE=$(LAYOUT_SDC) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

.PHONY: eco-src eco-synth eco-layout eco-equiv eco-equiv-synth

# PATCHED SOURCES
# The design file of the copy names its own files, and the specification of
# the project.
ECO_SRC_STAMP = $(ECO_DIR)/stamps/src
$(call content_stamp,$(ECO_SRC_STAMP),$(ECO_PATCHES) $(RTL_FILES) design.json \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["bench"]["files"]))'),$(ECO_DESIGN))

eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_SRC_STAMP)
	$(call stamp_ran,$(ECO_SRC_STAMP))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(PROJECT_DIR) && cp -r rtl model tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2]; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(sys.argv[1], "w"), indent=2)' \
	  $(ECO_DESIGN) $(patsubst $(PROJECT_DIR)/%,%,$(ECO_SRC))/

# SYNTHESIS OF THE PATCHED RTL
# The netlist that equivalence compares with the patched RTL; the layout keeps
# the released netlist with the ECO's edits.
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) tools/synth.tcl $(SYNTH_SDC)
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(PROJECT_DIR) && $(SYNTH_TOOL) tools/synth.tcl $(ECO_SYNTH_DIR) $(SYNTH_SDC) $(ECO_RTL_FILES) \
	  > $(ECO_SYNTH_DIR)/bpu.synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/bpu.synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/bpu.flavours.rpt

# The reference of the patched RTL: $(1) output, $(2) further words of gatesyn ref.
define eco_reference
	$(SYNTH_TOOL) ref --top bpu $(addprefix --lib ,$(SYNTH_LIBS)) -o $(1) --findings $(1).found $(2) \
	  $(addprefix $(PROJECT_DIR)/,$(ECO_RTL_FILES)) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

eco-equiv-synth: $(ECO_EQUIV_DIR)/synth.proved

$(ECO_EQUIV_DIR)/synth.proved: $(ECO_SYNTH_NETLIST)
	rm -rf $(ECO_EQUIV_DIR)/synth
	mkdir -p $(ECO_EQUIV_DIR)/synth/in
	cp $(ECO_SYNTH_NETLIST) $(ECO_EQUIV_DIR)/synth/in/net.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/synth/in/stages
	$(call eco_reference,$(ECO_EQUIV_DIR)/synth/in/ref.v,)
	$(call equiv_job,$(ECO_EQUIV_DIR)/synth)
	touch $@

# THE ECO ON THE ROUTED DATABASE
# It starts from a copy of the release's final database, and ends with the
# flow's final report and GDS of the variant.
ECO_FINAL = $(ECO_RESULTS)/6_final.odb
ECO_STAMP = $(ECO_DIR)/stamps/layout
$(call content_stamp,$(ECO_STAMP),eco/barrier.tcl flow/final_report.tcl,$(ECO_FINAL))

eco-layout: $(ECO_FINAL)

$(ECO_FINAL): $(LAYOUT_RESULTS)/6_final.odb $(ECO_STAMP)
	$(call stamp_ran,$(ECO_STAMP))
	rm -rf $(ECO_LAYOUT_DIR)
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(LAYOUT_RESULTS)/6_final.odb $(ECO_RESULTS)/$(ECO_START).odb
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/$(ECO_START).sdc
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	touch $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.sdc
	ECO_START=$(ECO_START) ECO_EDITS=$(ECO_LAYOUT_DIR)/eco_edits.txt \
	  $(ECO_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/eco/barrier.tcl RUN_LOG_NAME_STEM=5_9_eco > $(ECO_LOGS)/eco.log 2>&1 \
	  || { grep -E 'Error|ERROR' $(ECO_LOGS)/eco.log | head; exit 1; }
	grep -E 'nets rerouted|new cells|moved to their side' $(ECO_LAYOUT_DIR)/eco_edits.txt
	$(ECO_ORFS) do-6_final.sdc do-6_report
	$(ECO_ORFS) do-gds
	cd $(ECO_LAYOUT_DIR) && LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb LAYOUT_DEF_OUT=$(ECO_LAYOUT_DIR)/bpu_final.def \
	  $(LAYOUT_TOOL) -exit $(LAYOUT_DEF) > $(ECO_LOGS)/def_final.log 2>&1
	cd $(ECO_LAYOUT_DIR) && LAYOUT_ODB=$(ECO_RESULTS)/6_final.odb LAYOUT_VERILOG=$(ECO_LAYOUT_DIR)/bpu_final.v \
	  $(LAYOUT_TOOL) -exit $(PROJECT_DIR)/tools/layout_netlist.tcl > $(ECO_LOGS)/netlist_final.log 2>&1

# The final netlist of the ECO against the patched RTL, scan_out taken off
# both sides and scan_en held at 0.
eco-equiv: $(ECO_EQUIV_DIR)/final.proved

$(ECO_EQUIV_DIR)/final.proved: $(ECO_FINAL) $(ECO_SYNTH_NETLIST)
	rm -rf $(ECO_EQUIV_DIR)/final
	mkdir -p $(ECO_EQUIV_DIR)/final/in
	python3 $(PROJECT_DIR)/tools/drop_output.py $(ECO_LAYOUT_DIR)/bpu_final.v $(ECO_EQUIV_DIR)/final/in/net.v scan_out
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/final/in/stages
	$(call eco_reference,$(ECO_EQUIV_DIR)/final/in/ref.v,--remove-port scan_out)
	$(call equiv_job,$(ECO_EQUIV_DIR)/final)
	touch $@
