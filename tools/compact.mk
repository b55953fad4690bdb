# RELEASE 1.6, THE COMPACT GRADE
# Release 1.5's design (the low-power grade's RTL and synthesized netlist,
# release 1.5's bench) laid out by the flow of the low-power grade with the
# settings and hooks of flow/compact/config.mk, in build/compact/layout. Each
# compact-NAME target is the layout target NAME of tools/layout.mk run in that
# folder.
COMPACT_DIR = $(PROJECT_DIR)/build/compact
COMPACT_LAYOUT_DIR = $(COMPACT_DIR)/layout
COMPACT_RESULTS = $(COMPACT_LAYOUT_DIR)/results/asap7/bpu/base
COMPACT_FINAL = $(COMPACT_RESULTS)/6_final.odb
COMPACT_DEF = $(COMPACT_LAYOUT_DIR)/bpu_final.def
COMPACT_SPARES_EDITS = $(COMPACT_LAYOUT_DIR)/spares_edits.txt
COMPACT_INPUTS = $(LOW_POWER_INPUTS) $(addprefix flow/compact/,config.mk floorplan.tcl io.tcl io_status.tcl pins.txt place.tcl post_cts.tcl)

COMPACT_VARIABLES = LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) LAYOUT_NETLIST=$(LOW_POWER_SYNTH_NETLIST) \
  LAYOUT_SDC=$(PROJECT_DIR)/constraints/func.sdc LAYOUT_CONFIG=$(PROJECT_DIR)/flow/compact/config.mk \
  LAYOUT_EXTRA_INPUTS="$(COMPACT_INPUTS)" SPARES_EDITS=$(COMPACT_SPARES_EDITS)

.PHONY: compact-floorplan compact-place compact-cts compact-grt compact-route compact-final compact-report \
  compact-picture compact-pins

compact-floorplan compact-place compact-cts compact-grt compact-route compact-final: compact-%: low-power-synth
	$(MAKE) --no-print-directory $* $(COMPACT_VARIABLES)

compact-picture:
	$(MAKE) --no-print-directory layout-picture $(COMPACT_VARIABLES)

compact-report:
	$(MAKE) --no-print-directory layout-report $(COMPACT_VARIABLES)

# The pin plan is generated from release 1.4's (flow/950/pins.txt) and
# committed; this target writes it again and shows any difference.
compact-pins:
	mkdir -p $(COMPACT_DIR)
	python3 flow/compact/pins.py flow/950/pins.txt $(COMPACT_DIR)/pins.txt
	diff flow/compact/pins.txt $(COMPACT_DIR)/pins.txt

# The floorplan check runs on a copy of the placed design without the spares,
# as for the low-power grade, with the compact outline's utilization.
COMPACT_CHECK_ODB = $(COMPACT_LAYOUT_DIR)/checks/3_place_without_spares.odb
.PHONY: compact-layout-check compact-spares-check
compact-layout-check: compact-place
	mkdir -p $(dir $(COMPACT_CHECK_ODB))
	cd $(COMPACT_LAYOUT_DIR) && LAYOUT_ODB=$(COMPACT_RESULTS)/3_place.odb LAYOUT_ODB_OUT=$(COMPACT_CHECK_ODB) \
	  $(LAYOUT_TOOL) -exit $(PROJECT_DIR)/flow/950/without_spares.tcl \
	  > $(dir $(COMPACT_CHECK_ODB))/without_spares.log 2>&1 \
	  || { tail -5 $(dir $(COMPACT_CHECK_ODB))/without_spares.log; exit 1; }
	$(MAKE) --no-print-directory layout-check $(COMPACT_VARIABLES) LAYOUT_CHECK_ODB=$(COMPACT_CHECK_ODB) \
	  LAYOUT_CHECK_SCRIPT=$(PROJECT_DIR)/flow/compact/check_floorplan.tcl

compact-spares-check:
	$(MAKE) --no-print-directory spares-check SPARES_EDITS=$(COMPACT_SPARES_EDITS) CHECK_DEF=$(COMPACT_DEF) \
	  CHECK_LOGS=$(COMPACT_DIR)/checks

# PLACED NETLIST
# As for the low-power grade: the placed netlist, with its scan chains,
# against the grade's RTL, scan_out taken off both sides and scan_en held at 0.
COMPACT_PLACE_EQUIV = $(VARIANT_BUILD)/compact/equiv/place
.PHONY: compact-equiv-place
compact-equiv-place: compact-place
	rm -rf $(COMPACT_PLACE_EQUIV)
	mkdir -p $(COMPACT_PLACE_EQUIV)/in
	cd $(COMPACT_PLACE_EQUIV) && LAYOUT_ODB=$(COMPACT_RESULTS)/3_place.odb LAYOUT_VERILOG=$(COMPACT_PLACE_EQUIV)/bpu.place.v \
	  $(NETLIST_TOOL) -exit $(PROJECT_DIR)/tools/layout_netlist.tcl > netlist.log 2>&1 || { tail -20 netlist.log; exit 1; }
	python3 $(PROJECT_DIR)/tools/drop_output.py $(COMPACT_PLACE_EQUIV)/bpu.place.v $(COMPACT_PLACE_EQUIV)/in/net.v scan_out
	cp -r $(LOW_POWER_SYNTH_DIR)/stages $(COMPACT_PLACE_EQUIV)/in/stages
	$(call variant_reference,LOW_POWER,$(COMPACT_PLACE_EQUIV)/in/ref.v,--remove-port scan_out)
	$(call equiv_job,$(COMPACT_PLACE_EQUIV))
	touch $(COMPACT_PLACE_EQUIV)/proved

# SIGN-OFF AND CHECKS
COMPACT_SIGNOFF_CONFIG = signoff/bpu_compact.toml
COMPACT_CHECKS = CHECK_DEF=$(COMPACT_DEF) CHECK_FLOORPLAN_DEF=$(COMPACT_LAYOUT_DIR)/bpu_floorplan.def \
  CHECK_SIGNOFF=$(PROJECT_DIR)/build/signoff/bpu_compact CHECK_LOGS=$(PROJECT_DIR)/build/checks/compact \
  CHECK_UTILIZATION_PCT=65
COMPACT_SCAN = SCAN_STAGE=compact SCAN_ODB=$(COMPACT_FINAL)

.PHONY: early-compact bench-compact compact-area regress-gates-compact
early-compact: compact-place r15-src
	signoff run $(COMPACT_SIGNOFF_CONFIG) --early $(COMPACT_LAYOUT_DIR)/bpu_place.def --out build/signoff/bpu_compact.early

bench-compact: r15-src
	signoff run $(COMPACT_SIGNOFF_CONFIG) --only $(if $(BENCH_ONLY),$(BENCH_ONLY),lock,design) --out build/signoff/bpu_compact_bench

# area by class of the floorplan, placed and routed databases
compact-area: compact-final
	for stage in floorplan place final; do \
	  $(MAKE) --no-print-directory area-classes CHECK_DEF=$(COMPACT_LAYOUT_DIR)/bpu_$$stage.def \
	    CHECK_LOGS=$(PROJECT_DIR)/build/checks/compact/area_$$stage || exit 1; \
	done

# HAND-OFF VIEWS
COMPACT_HANDOFF_DIR = $(PROJECT_DIR)/build/handoff/compact
COMPACT_VIEWS = HANDOFF_DIR=$(COMPACT_HANDOFF_DIR) VIEW_ODB=$(COMPACT_FINAL) \
  VIEW_GDS=$(COMPACT_RESULTS)/6_final.gds VIEW_NETLIST=$(COMPACT_LAYOUT_DIR)/bpu_final.v VIEW_DEF=$(COMPACT_DEF)
.PHONY: compact-views
compact-views: compact-final
	$(MAKE) --no-print-directory layout-views views-readback $(COMPACT_VARIABLES) $(COMPACT_VIEWS)
	$(MAKE) --no-print-directory spares-list SPARE_LIST_DEF=$(COMPACT_DEF) \
	  SPARE_LIST_CSV=$(COMPACT_HANDOFF_DIR)/spares.csv

# the bench list of release 1.5 on the routed netlist, seeds 1 to 5
regress-gates-compact: compact-final r15-src
	$(MAKE) --no-print-directory regress-gates REGRESS_NETLIST=$(COMPACT_LAYOUT_DIR)/bpu_final.v \
	  REGRESS_DESIGN=$(R15_DESIGN) REGRESS_NAME=compact-gates
