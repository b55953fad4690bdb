# SCAN SHIFT SIMULATION
# The placed database is simulated by default. SCAN_STAGE=final takes the
# routed one, and SCAN_NETLIST a netlist given by hand.
PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow

SCAN_SIM_TOOL ?= poppy
SCAN_NETLIST_TOOL ?= laypnr
SCAN_THREADS ?= 4
SCAN_SEED ?= 1

SCAN_STAGE ?= place
SCAN_ODB ?= $(PROJECT_DIR)/build/layout/results/asap7/bpu/base/$(if $(filter final,$(SCAN_STAGE)),6_final,3_place).odb
SCAN_DIR = $(PROJECT_DIR)/build/scan/$(SCAN_STAGE)
SCAN_NETLIST ?= $(SCAN_DIR)/bpu.$(SCAN_STAGE).v

SCAN_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_MODELS = $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*.v) $(SCAN_CELL_DIR)/empty.v
SCAN_CELL_COPIES = $(PROJECT_DIR)/build/scan/cells
SCAN_MODELS = $(addprefix $(PROJECT_DIR)/,tb/bpu_tb_pkg.sv model/fakeregfile_128x64.sv model/droop_sensor.sv)

.PHONY: scan-sim

$(SCAN_DIR)/bpu.$(SCAN_STAGE).v: $(SCAN_ODB)
	mkdir -p $(SCAN_DIR)
	cd $(SCAN_DIR) && LAYOUT_ODB=$(SCAN_ODB) LAYOUT_VERILOG=$@ \
	  $(SCAN_NETLIST_TOOL) -exit $(PROJECT_DIR)/tools/layout_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }

# The platform has models of its RVT cells only. The LVT and SLVT cells have
# the same functions, so each model file is copied under their names.
$(SCAN_CELL_COPIES)/cells.f: $(SCAN_CELL_MODELS)
	rm -rf $(SCAN_CELL_COPIES)
	mkdir -p $(SCAN_CELL_COPIES)
	for model in $(SCAN_CELL_MODELS); do \
	  for flavour in L SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
	      > $(SCAN_CELL_COPIES)/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	ls $(SCAN_CELL_MODELS) $(SCAN_CELL_COPIES)/*_L.v $(SCAN_CELL_COPIES)/*_SL.v > $@

# The chains are traced at every run, so that a netlist given by hand is never
# paired with another's chains. Poppy looks for an include in the working
# folder first. A pass leaves a file, which stands until the netlist or the
# stamp of the bench, the seed and the netlist's name is newer.
SCAN_STAMP = $(SCAN_DIR)/stamps/scan_sim
$(call content_stamp,$(SCAN_STAMP),tests/scan/bpu_scan_tb.sv tests/scan/chains.py $(SCAN_MODELS),$(SCAN_DIR)/scan_sim.passed,\
  seed $(SCAN_SEED) netlist $(patsubst $(PROJECT_DIR)/%,%,$(abspath $(SCAN_NETLIST))))

scan-sim: $(SCAN_DIR)/scan_sim.passed

$(SCAN_DIR)/scan_sim.passed: $(SCAN_NETLIST) $(SCAN_CELL_COPIES)/cells.f $(SCAN_STAMP)
	$(call stamp_ran,$(SCAN_STAMP))
	rm -f $@
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/bpu_scan_chains.svh
	python3 $(PROJECT_DIR)/tests/scan/chains.py $(SCAN_NETLIST) \
	  --models $$(cat $(SCAN_CELL_COPIES)/cells.f) $(SCAN_MODELS) \
	  --include $(SCAN_DIR)/bpu_scan_chains.svh --report $(SCAN_DIR)/chains.rpt
	{ cat $(SCAN_CELL_COPIES)/cells.f; printf '%s\n' $(SCAN_MODELS) $(abspath $(SCAN_NETLIST)) \
	    $(PROJECT_DIR)/tests/scan/bpu_scan_tb.sv; } > $(SCAN_DIR)/files.f
	cd $(SCAN_DIR) && $(SCAN_SIM_TOOL) sim -f files.f -I$(SCAN_DIR) --top bpu_scan_tb --timescale 1ns/1ps \
	  -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --seed $(SCAN_SEED) +seed=$(SCAN_SEED) \
	  > scan_sim.log 2>&1; status=$$?; \
	  grep -E 'BENCH|ERROR|Error' scan_sim.log | tail -30; \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' scan_sim.log || ! grep -qx 'BENCH PASS' scan_sim.log; then \
	    echo "scan-sim FAIL: see $(SCAN_DIR)/scan_sim.log"; exit 1; \
	  fi
	touch $@
