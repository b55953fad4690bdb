# READ DATA NEXT STATES
# Sign-off's RTL check leaves the next states of s_axi_rdata[16] to [21] and [25] to random cycles. They
# carry the occupancy counts of the shadow buffer and the shadow BTB, a chain of adders in the RTL and a
# tree of full adders in the netlists. register_cut.py cuts the next state of every s_axi_rdata bit out of
# the reference and the netlist at the registers that it reads, paired by name, and eqcheck proves the two
# cuts equal with scan_en at 0. Only exit 0 with every next state compared passes.
#   make rdata-equiv RDATA_NETLIST=build/g950/layout/bpu_final.v RDATA_RTL=build/g950/src
RDATA_NETLIST ?= $(PROJECT_DIR)/build/metal/synth/bpu.synth.v
RDATA_RTL ?= $(PROJECT_DIR)/build/metal/src
RDATA_REGISTERS ?= u_axi\.s_axi_rdata\[[0-9]+\]
RDATA_THREADS ?= 4
RDATA_BUDGET_S ?= 600
parent_folder = $(patsubst %/,%,$(dir $(1)))
RDATA_NAME ?= $(notdir $(call parent_folder,$(call parent_folder,$(abspath $(RDATA_NETLIST)))))_$(notdir \
  $(call parent_folder,$(abspath $(RDATA_NETLIST))))
RDATA_DIR = $(shell mkdir -p $(PROJECT_DIR)/build && cd $(PROJECT_DIR)/build && pwd -P)/rdata_equiv/$(RDATA_NAME)

# The metal ECO made a spare flop the base_only register, which CTRL[3] reads.
RDATA_MAP_metal_layout = spare_g01_flop_0=u_axi.ctrl_base_only
RDATA_MAP ?= $(RDATA_MAP_$(RDATA_NAME))

# The files of the RTL's design.json, found again below RDATA_RTL, so that a copy of the folder serves too.
RDATA_RTL_FILES = $(shell python3 -c 'import json, os, sys; \
  files = json.load(open(os.path.join(sys.argv[1], "design.json")))["files"]; top = os.path.commonpath(files); \
  print(" ".join(os.path.relpath(os.path.join(sys.argv[1], os.path.basename(top), os.path.relpath(f, top)), \
  sys.argv[2]) for f in files))' $(abspath $(RDATA_RTL)) $(PROJECT_DIR) 2>/dev/null)

.PHONY: rdata-equiv rdata-equiv-release

# job file: $(1) job folder, with in/ref.v and in/net.v
define rdata_job
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v']" \
	  "  - ['in/net.v']" \
	  "verilog_design1_top: bpu" \
	  "verilog_design2_top: bpu" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))]" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "constants: {scan_en: 0}" \
	  "threads: $(RDATA_THREADS)" \
	  "budget_wall_s: $(RDATA_BUDGET_S)" \
	  "report_json: eqcheck.json" > $(1)/job.yaml
endef

# The reference is written by the define of synth.mk, on the files of RDATA_RTL.
rdata-equiv: RTL_FILES = $(RDATA_RTL_FILES)
rdata-equiv:
	@test -f $(RDATA_NETLIST) || { echo "rdata-equiv: no netlist $(RDATA_NETLIST)"; exit 1; }
	@test -f $(RDATA_RTL)/design.json || { echo "rdata-equiv: no design.json in $(RDATA_RTL)"; exit 1; }
	rm -rf $(RDATA_DIR)
	mkdir -p $(RDATA_DIR)/full $(RDATA_DIR)/in
	cp $(RDATA_NETLIST) $(RDATA_DIR)/full/net.v
	@$(call equiv_reference,$(RDATA_DIR)/full/ref.v,)
	@python3 $(PROJECT_DIR)/tools/register_cut.py --reference $(RDATA_DIR)/full/ref.v \
	  --netlist $(RDATA_DIR)/full/net.v --registers '$(RDATA_REGISTERS)' $(addprefix --map ,$(RDATA_MAP)) \
	  --keep-input scan_en $(addprefix --lib ,$(SYNTH_LIBS)) --reference-out $(RDATA_DIR)/in/ref.v \
	  --netlist-out $(RDATA_DIR)/in/net.v > $(RDATA_DIR)/cut.txt 2>&1 || { cat $(RDATA_DIR)/cut.txt; exit 1; }
	@cat $(RDATA_DIR)/cut.txt
	$(call rdata_job,$(RDATA_DIR))
	@cd $(RDATA_DIR) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log | cut -c1-400; \
	  python3 -c 'import json, re, sys; report = json.load(open("eqcheck.json")); \
	    wanted = int(re.search(r"next states compared: (\d+)", open("cut.txt").read()).group(1)); \
	    compared = report["counted"]["outputs_compared"]; seconds = report["resources"]["wall_s"]; \
	    print(f"rdata-equiv: {compared} of {wanted} next states compared in {seconds:.1f} s"); \
	    sys.exit(0 if report["exit_code"] == 0 and compared == wanted else 1)' || status=1; \
	  [ $$status -eq 0 ] && grep -h 'Verdict' eqcheck.log > rdata.proved

# Both netlists of a release folder under build/, each against the folder's RTL. Both run, and either
# failing fails the target.
RDATA_RELEASE ?= metal
rdata-equiv-release:
	@status=0; \
	for netlist in synth/bpu.synth.v layout/bpu_final.v; do \
	  $(MAKE) --no-print-directory rdata-equiv RDATA_NETLIST=$(PROJECT_DIR)/build/$(RDATA_RELEASE)/$$netlist \
	    RDATA_RTL=$(PROJECT_DIR)/build/$(RDATA_RELEASE)/src || status=1; \
	done; \
	exit $$status
