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
COMPACT_INPUTS = $(LOW_POWER_INPUTS) $(addprefix flow/compact/,config.mk floorplan.tcl io.tcl io_status.tcl pins.txt place.tcl)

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
