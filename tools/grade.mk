# RELEASE 1.3, THE 950 MHZ GRADE
# A new implementation of release 1.2's function: the grade's patched RTL is
# synthesized against its own SDC (G950_SYNTH_NETLIST) and laid out by the
# flow of release 1.0, with the settings and hooks of flow/950/config.mk, in
# build/g950/layout. Each grade-NAME target is the layout target NAME of
# tools/layout.mk run in that folder.
GRADE_DIR = $(PROJECT_DIR)/build/g950
GRADE_LAYOUT_DIR = $(GRADE_DIR)/layout
GRADE_SDC = $(PROJECT_DIR)/constraints/950/func.sdc
GRADE_SHIFT_SDC = $(PROJECT_DIR)/constraints/950/shift.sdc
GRADE_NETLIST ?= $(G950_SYNTH_NETLIST)
GRADE_RESULTS = $(GRADE_LAYOUT_DIR)/results/asap7/bpu/base
GRADE_FINAL = $(GRADE_RESULTS)/6_final.odb
GRADE_DEF = $(GRADE_LAYOUT_DIR)/bpu_final.def
GRADE_SPARES_EDITS = $(GRADE_LAYOUT_DIR)/spares_edits.txt
GRADE_INPUTS = flow/950/config.mk flow/950/io.tcl flow/950/io_status.tcl flow/950/pins.txt flow/950/spares.tcl flow/950/cts.tcl \
  eco/tag_hits.tcl

GRADE_VARIABLES = LAYOUT_DIR=$(GRADE_LAYOUT_DIR) LAYOUT_NETLIST=$(GRADE_NETLIST) LAYOUT_SDC=$(GRADE_SDC) \
  LAYOUT_CONFIG=$(PROJECT_DIR)/flow/950/config.mk LAYOUT_EXTRA_INPUTS="$(GRADE_INPUTS)" \
  SPARES_EDITS=$(GRADE_SPARES_EDITS)

.PHONY: grade-floorplan grade-place grade-cts grade-grt grade-route grade-final grade-report grade-picture \
  grade-pins

grade-floorplan grade-place grade-cts grade-grt grade-route grade-final grade-picture: grade-%:
	$(MAKE) --no-print-directory $* $(GRADE_VARIABLES)

grade-report:
	$(MAKE) --no-print-directory layout-report $(GRADE_VARIABLES)

# The pin plan is generated from release 1.2's final DEF and committed;
# this target writes it again and shows any difference.
grade-pins: metal-layout
	python3 flow/950/pins.py $(METAL_DEF) $(GRADE_DIR)/pins.txt
	diff flow/950/pins.txt $(GRADE_DIR)/pins.txt

# The floorplan check runs on a copy of the placed design without the
# spares (flow/950/without_spares.tcl); the spares plan check holds those.
GRADE_CHECK_ODB = $(GRADE_LAYOUT_DIR)/checks/3_place_without_spares.odb
.PHONY: grade-layout-check grade-spares-check
grade-layout-check: grade-place
	mkdir -p $(dir $(GRADE_CHECK_ODB))
	cd $(GRADE_LAYOUT_DIR) && LAYOUT_ODB=$(GRADE_RESULTS)/3_place.odb LAYOUT_ODB_OUT=$(GRADE_CHECK_ODB) \
	  $(LAYOUT_TOOL) -exit $(PROJECT_DIR)/flow/950/without_spares.tcl > $(dir $(GRADE_CHECK_ODB))/without_spares.log 2>&1 \
	  || { tail -5 $(dir $(GRADE_CHECK_ODB))/without_spares.log; exit 1; }
	$(MAKE) --no-print-directory layout-check $(GRADE_VARIABLES) LAYOUT_CHECK_ODB=$(GRADE_CHECK_ODB)

grade-spares-check:
	$(MAKE) --no-print-directory spares-check SPARES_EDITS=$(GRADE_SPARES_EDITS) CHECK_DEF=$(GRADE_DEF) \
	  CHECK_LOGS=$(GRADE_DIR)/checks

# HAND-OFF VIEWS OF THE GRADE
# The views of the release, from the grade's final database
# and SDCs, in build/handoff/g950, with the grade's own spare-cell list.
GRADE_HANDOFF_DIR = $(PROJECT_DIR)/build/handoff/g950
GRADE_VIEWS = HANDOFF_DIR=$(GRADE_HANDOFF_DIR) VIEW_ODB=$(GRADE_FINAL) VIEW_GDS=$(GRADE_RESULTS)/6_final.gds \
  VIEW_NETLIST=$(GRADE_LAYOUT_DIR)/bpu_final.v VIEW_DEF=$(GRADE_DEF) VIEW_SDC_DIR=$(PROJECT_DIR)/constraints/950 \
  VIEW_PERIOD_PS=1052
.PHONY: grade-views
grade-views: grade-final
	$(MAKE) --no-print-directory layout-views views-readback $(GRADE_VARIABLES) $(GRADE_VIEWS)
	$(MAKE) --no-print-directory spares-list SPARE_LIST_DEF=$(GRADE_DEF) SPARE_LIST_CSV=$(GRADE_HANDOFF_DIR)/spares.csv

# The grade has no RTL patch of its own: its RTL files are release 1.2's,
# file for file, and the record of an RTL change would start here.
.PHONY: grade-rtl
grade-rtl: g950-src metal-src
	test "$(notdir $(G950_RTL_FILES))" = "$(notdir $(METAL_RTL_FILES))"
	for file in $(notdir $(G950_RTL_FILES)); do cmp $(G950_SRC)/rtl/$$file $(METAL_SRC)/rtl/$$file || exit 1; done
	@echo "grade-rtl: $(words $(G950_RTL_FILES)) RTL files equal to release 1.2's"
