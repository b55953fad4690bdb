# SEED REGRESSION
# Every run of a design file's bench list on seeds REGRESS_FIRST to
# REGRESS_LAST in poppy and in a Verilator binary of the same sources, by
# tools/regress.py, REGRESS_JOBS runs at a time, into build/regress/NAME with a
# log a run, results.csv and table.txt. REGRESS_ONLY keeps the runs whose
# plusargs start with it. The target fails when any run fails.
REGRESS_FIRST ?= 1
REGRESS_LAST ?= 50
REGRESS_JOBS ?= 8
REGRESS_ONLY ?=
REGRESS_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
REGRESS_DESIGN ?= $(PROJECT_DIR)/design.json
REGRESS_NAME ?= release

.PHONY: regress regress-low-power regress-gates
regress:
	rm -rf $(PROJECT_DIR)/build/regress/$(REGRESS_NAME)
	mkdir -p $(PROJECT_DIR)/build/regress/$(REGRESS_NAME)
	cd $(PROJECT_DIR) && python3 tools/regress.py $(REGRESS_DESIGN) build/regress/$(REGRESS_NAME) $(REGRESS_FIRST) \
	  $(REGRESS_LAST) $(REGRESS_JOBS) $(REGRESS_CELLS) $(REGRESS_ONLY)

# the released bench of the low-power grade
regress-low-power: low-power-src
	$(MAKE) --no-print-directory regress REGRESS_DESIGN=$(LOW_POWER_DESIGN) REGRESS_NAME=low-power

# GATE-LEVEL SEED REGRESSION
# The bench list on the netlist REGRESS_NETLIST in poppy alone, with the kit's
# cell models in place of the RTL, as the sign-off's gate-level run takes it.
# Seeds 1 to 5 and the folder build/regress/gates, unless REGRESS_LAST and
# REGRESS_NAME are given.
REGRESS_NETLIST ?=
REGRESS_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
REGRESS_GATES_LAST = $(if $(filter file,$(origin REGRESS_LAST)),5,$(REGRESS_LAST))
REGRESS_GATES_NAME = $(if $(filter file,$(origin REGRESS_NAME)),gates,$(REGRESS_NAME))

regress-gates:
	@test -n "$(REGRESS_NETLIST)" || { echo "regress-gates: give the netlist as REGRESS_NETLIST"; exit 1; }
	rm -rf $(PROJECT_DIR)/build/regress/$(REGRESS_GATES_NAME)
	mkdir -p $(PROJECT_DIR)/build/regress/$(REGRESS_GATES_NAME)
	cd $(PROJECT_DIR) && python3 tools/regress.py $(REGRESS_DESIGN) build/regress/$(REGRESS_GATES_NAME) $(REGRESS_FIRST) \
	  $(REGRESS_GATES_LAST) $(REGRESS_JOBS) $(REGRESS_CELL_DIR) $(REGRESS_ONLY) --netlist $(REGRESS_NETLIST)
