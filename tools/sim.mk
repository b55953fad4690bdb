PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow

SIM_TOOL ?= poppy

.PHONY: xcheck

# FOUR-STATE CHECK
# poppy starts every register and memory at x. The bench holds both resets, releases them, runs a little
# traffic and fails when a control output is x or z after the reset has acted. The RTL instantiates the
# clock gate cell, whose model comes from the kit; -nospecify drops its timing checks.
# XCHECK_ARGS=+skip_reset shows the check failing on a start that never resets.
XCHECK_DIR = $(PROJECT_DIR)/build/xcheck
# XCHECK_DESIGN and XCHECK_SRC point it at another copy, such as the patched one of release 1.1.
XCHECK_DESIGN ?= $(PROJECT_DIR)/design.json
XCHECK_SRC ?=
XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(XCHECK_DESIGN)"))["files"]))')
XCHECK_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_FILES = $(XCHECK_SRC)tb/bpu_tb_pkg.sv $(XCHECK_RTL) $(XCHECK_SRC)model/droop_sensor.sv \
  $(XCHECK_SRC)model/$(SRAM_MASTER).sv tests/xcheck/bpu_xcheck_tb.sv
XCHECK_ARGS ?=

# A pass leaves a file, which stands until the stamp of the sources and arguments is newer.
$(call content_stamp,$(XCHECK_DIR)/stamps/xcheck,$(XCHECK_FILES),$(XCHECK_DIR)/xcheck.passed,$(XCHECK_ARGS))

xcheck: $(XCHECK_DIR)/xcheck.passed

$(XCHECK_DIR)/xcheck.passed: $(XCHECK_DIR)/stamps/xcheck
	$(call stamp_ran,$(XCHECK_DIR)/stamps/xcheck)
	rm -f $@
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(addprefix $(PROJECT_DIR)/,$(XCHECK_FILES)) $(XCHECK_CELLS) > $(XCHECK_DIR)/files.f
	cd $(PROJECT_DIR) && $(SIM_TOOL) sim -f $(XCHECK_DIR)/files.f --top bpu_xcheck_tb --seed 1 -nospecify \
	  --timescale 1ns/1ps $(XCHECK_ARGS) > $(XCHECK_DIR)/xcheck.log 2>&1 \
	  || { grep -v 'warning' $(XCHECK_DIR)/xcheck.log | head -20; exit 1; }
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep -v 'warning' $(XCHECK_DIR)/xcheck.log | tail -2
	touch $@
