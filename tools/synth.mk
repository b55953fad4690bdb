PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow

# CONTENT STAMPS
# A fresh checkout dates every file at checkout time, so a long stage depends on a stamp of its inputs'
# sha256 sums and settings instead of their dates. Make rewrites the stamp as it reads this file, and only
# when the text changes. A stage keeps a copy of the stamp it ran with, and a stamp that returns to that
# copy takes back its date, so an undone edit reruns nothing. A build older than the stamps adopts them
# when its output is newer than every input. A missing input removes the stamp and stops the stage.
#   $(call content_stamp,STAMP,INPUTS,OUTPUT,SETTINGS)
stamp_inputs = $(sort $(patsubst $(PROJECT_DIR)/%,%,$(1)))
content_stamp = $(shell cd $(PROJECT_DIR) && mkdir -p $(dir $(1)) && new=$(1).new.$$$$ && \
  if { sha256sum $(call stamp_inputs,$(2)) && echo 'settings: $(strip $(4))'; } > $$new; then \
    if cmp -s $$new $(1); then rm -f $$new; \
    elif cmp -s $$new $(1).ran; then rm -f $$new; cp -p $(1).ran $(1); \
    elif [ ! -e $(1) ] && [ -e $(3) ] && [ -z "$$(find $(call stamp_inputs,$(2)) -newer $(3))" ]; then \
      mv $$new $(1); touch -r $(3) $(1); cp -p $(1) $(1).ran; \
    else mv $$new $(1); fi; \
  else rm -f $$new $(1); fi)
stamp_ran = cp -p $(1) $(1).ran

SYNTH_TOOL ?= gatesyn
EQUIV_TOOL ?= eqcheck
NETLIST_TOOL ?= laypnr

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
SYNTH_SDC = constraints/func.sdc
SENSOR_SLOW_LIB = views/droop_sensor_ss.lib
SYNTH_DIR = $(PROJECT_DIR)/build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/bpu.synth.v

# The SRAM macro of the design; the 64-word derivative sets fakeregfile_64x64.
SRAM_MASTER ?= fakeregfile_128x64
export SRAM_MASTER

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB_DIR)/$(SRAM_MASTER).lib $(PROJECT_DIR)/$(SENSOR_SLOW_LIB)

.PHONY: synth equiv-synth equiv-place

# SYNTHESIS

synth: $(SYNTH_NETLIST)

SYNTH_STAMP = $(SYNTH_DIR)/stamps/synth
$(call content_stamp,$(SYNTH_STAMP),tools/synth.tcl $(SYNTH_SDC) $(SENSOR_SLOW_LIB) $(RTL_FILES) design.json,$(SYNTH_NETLIST))

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	$(call stamp_ran,$(SYNTH_STAMP))
	mkdir -p $(SYNTH_DIR)
	cd $(PROJECT_DIR) && $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/bpu.synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/bpu.synth.log; exit 1; }
	grep -E 'FLOW-040|Warning|ERROR' $(SYNTH_DIR)/bpu.synth.log || true
	cat $(SYNTH_DIR)/bpu.flavours.rpt

# EQUIVALENCE
# eqcheck refuses a path through a link and inputs in its working folder, so each job runs in the real
# build folder with its inputs one folder below. Only exit 0 is a proof.
EQUIV_DIR = $(shell mkdir -p $(PROJECT_DIR)/build && cd $(PROJECT_DIR)/build && pwd -P)/equiv
EQUIV_BUDGET_S ?= 1500
EQUIV_THREADS ?= 8

# job file: $(1) job folder, with in/ref.v, in/net.v and in/stages
define equiv_job
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: bpu" \
	  "verilog_design2_top: bpu" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: [in/stages]" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: eqcheck.json" > $(1)/job.yaml
	cd $(1) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -3 eqcheck.log | cut -c1-400; exit $$status
endef
empty :=
space := $(empty) $(empty)
comma := ,

# The reference of the RTL: $(1) output, $(2) further words of gatesyn ref.
define equiv_reference
	$(SYNTH_TOOL) ref --top bpu $(addprefix --lib ,$(SYNTH_LIBS)) -o $(1) --findings $(1).found $(2) \
	  $(addprefix $(PROJECT_DIR)/,$(RTL_FILES)) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

# A proof leaves a file beside its job, which stands until the netlist or the stamp of the RTL is newer.
EQUIV_STAMPS = $(EQUIV_DIR)/stamps
EQUIV_INPUTS = $(RTL_FILES) design.json $(SENSOR_SLOW_LIB)
$(call content_stamp,$(EQUIV_STAMPS)/synth,$(EQUIV_INPUTS),$(EQUIV_DIR)/synth.proved)

equiv-synth: $(EQUIV_DIR)/synth.proved

$(EQUIV_DIR)/synth.proved: $(SYNTH_NETLIST) $(EQUIV_STAMPS)/synth
	$(call stamp_ran,$(EQUIV_STAMPS)/synth)
	rm -rf $(EQUIV_DIR)/synth
	mkdir -p $(EQUIV_DIR)/synth/in
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/synth/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/synth/in/stages
	$(call equiv_reference,$(EQUIV_DIR)/synth/in/ref.v,)
	$(call equiv_job,$(EQUIV_DIR)/synth)
	touch $@

# The placed netlist has the scan chains, so scan_out is taken off both sides and scan_en is held at 0.
EQUIV_PLACE_ODB ?= $(PROJECT_DIR)/build/layout/results/asap7/bpu/base/3_place.odb
$(call content_stamp,$(EQUIV_STAMPS)/place,$(EQUIV_INPUTS) tools/drop_output.py,$(EQUIV_DIR)/place.proved)

equiv-place: $(EQUIV_DIR)/place.proved

$(EQUIV_DIR)/place.proved: $(EQUIV_PLACE_ODB) $(EQUIV_STAMPS)/place
	$(call stamp_ran,$(EQUIV_STAMPS)/place)
	rm -rf $(EQUIV_DIR)/place
	mkdir -p $(EQUIV_DIR)/place/in
	cd $(EQUIV_DIR)/place && LAYOUT_ODB=$(EQUIV_PLACE_ODB) LAYOUT_VERILOG=$(EQUIV_DIR)/place/bpu.place.v \
	  $(NETLIST_TOOL) -exit $(PROJECT_DIR)/tools/layout_netlist.tcl > netlist.log 2>&1 || { tail -20 netlist.log; exit 1; }
	python3 $(PROJECT_DIR)/tools/drop_output.py $(EQUIV_DIR)/place/bpu.place.v $(EQUIV_DIR)/place/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/place/in/stages
	$(call equiv_reference,$(EQUIV_DIR)/place/in/ref.v,--remove-port scan_out)
	$(call equiv_job,$(EQUIV_DIR)/place)
	touch $@
