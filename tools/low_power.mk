# RELEASE 1.4, THE LOW-POWER 850 MHZ GRADE
# The patches of release 1.1 and of the metal ECO, the drain-reset test of
# the 950 MHz grade (its design file and bench patches, without its clock
# period) and then eco/low_power/ on a copy of the released RTL, model and
# bench in build/low-power/src, synthesized with the functional SDC and
# proved against its RTL.
include $(PROJECT_DIR)/tools/variant.mk

LOW_POWER_PATCHES = $(PROJECT_DIR)/eco/950/design.patch $(PROJECT_DIR)/eco/950/tb.patch \
  $(sort $(wildcard $(PROJECT_DIR)/eco/low_power/*.patch))
$(eval $(call variant_sources,LOW_POWER,low-power,$(ECO_PATCHES) $(METAL_PATCHES) $(LOW_POWER_PATCHES)))
$(eval $(call variant_synth,LOW_POWER,low-power,constraints/func.sdc))
$(eval $(call variant_equiv,LOW_POWER,low-power))

# LAYOUT
# The grade's netlist is laid out by the flow of the 950 MHz grade with the
# settings and hooks of flow/low_power/config.mk, in build/low-power/layout.
# Each low-power-NAME target is the layout target NAME of tools/layout.mk run
# in that folder.
LOW_POWER_LAYOUT_DIR = $(LOW_POWER_DIR)/layout
LOW_POWER_RESULTS = $(LOW_POWER_LAYOUT_DIR)/results/asap7/bpu/base
LOW_POWER_FINAL = $(LOW_POWER_RESULTS)/6_final.odb
LOW_POWER_DEF = $(LOW_POWER_LAYOUT_DIR)/bpu_final.def
LOW_POWER_SPARES_EDITS = $(LOW_POWER_LAYOUT_DIR)/spares_edits.txt
LOW_POWER_INPUTS = $(GRADE_INPUTS) flow/low_power/config.mk flow/low_power/gates.tcl flow/low_power/cts.tcl \
  flow/low_power/post_cts.tcl flow/low_power/spares.tcl

LOW_POWER_VARIABLES = LAYOUT_DIR=$(LOW_POWER_LAYOUT_DIR) LAYOUT_NETLIST=$(LOW_POWER_SYNTH_NETLIST) \
  LAYOUT_SDC=$(PROJECT_DIR)/constraints/func.sdc LAYOUT_CONFIG=$(PROJECT_DIR)/flow/low_power/config.mk \
  LAYOUT_EXTRA_INPUTS="$(LOW_POWER_INPUTS)" SPARES_EDITS=$(LOW_POWER_SPARES_EDITS)

.PHONY: low-power-floorplan low-power-place low-power-cts low-power-grt low-power-route low-power-final \
  low-power-report low-power-picture

low-power-floorplan low-power-place low-power-cts low-power-grt low-power-route low-power-final \
  low-power-picture: low-power-%: low-power-synth
	$(MAKE) --no-print-directory $* $(LOW_POWER_VARIABLES)

low-power-report:
	$(MAKE) --no-print-directory layout-report $(LOW_POWER_VARIABLES)

# The floorplan check runs on a copy of the placed design without the spares,
# as for the 950 MHz grade; the spares plan check holds those. Its own copy
# of the check also follows a chain through a clock inverter.
LOW_POWER_CHECK_ODB = $(LOW_POWER_LAYOUT_DIR)/checks/3_place_without_spares.odb
.PHONY: low-power-layout-check low-power-spares-check
low-power-layout-check: low-power-place
	mkdir -p $(dir $(LOW_POWER_CHECK_ODB))
	cd $(LOW_POWER_LAYOUT_DIR) && LAYOUT_ODB=$(LOW_POWER_RESULTS)/3_place.odb LAYOUT_ODB_OUT=$(LOW_POWER_CHECK_ODB) \
	  $(LAYOUT_TOOL) -exit $(PROJECT_DIR)/flow/950/without_spares.tcl \
	  > $(dir $(LOW_POWER_CHECK_ODB))/without_spares.log 2>&1 \
	  || { tail -5 $(dir $(LOW_POWER_CHECK_ODB))/without_spares.log; exit 1; }
	$(MAKE) --no-print-directory layout-check $(LOW_POWER_VARIABLES) LAYOUT_CHECK_ODB=$(LOW_POWER_CHECK_ODB) \
	  LAYOUT_CHECK_SCRIPT=$(PROJECT_DIR)/flow/low_power/check_floorplan.tcl

low-power-spares-check:
	$(MAKE) --no-print-directory spares-check SPARES_EDITS=$(LOW_POWER_SPARES_EDITS) CHECK_DEF=$(LOW_POWER_DEF) \
	  CHECK_LOGS=$(LOW_POWER_DIR)/checks

# HAND-OFF VIEWS
# The views of the release, from its final database and the functional and
# shift SDCs, in build/handoff/low-power, with its own spare-cell list.
LOW_POWER_HANDOFF_DIR = $(PROJECT_DIR)/build/handoff/low-power
LOW_POWER_VIEWS = HANDOFF_DIR=$(LOW_POWER_HANDOFF_DIR) VIEW_ODB=$(LOW_POWER_FINAL) \
  VIEW_GDS=$(LOW_POWER_RESULTS)/6_final.gds VIEW_NETLIST=$(LOW_POWER_LAYOUT_DIR)/bpu_final.v VIEW_DEF=$(LOW_POWER_DEF)
.PHONY: low-power-views
low-power-views: low-power-final
	$(MAKE) --no-print-directory layout-views views-readback $(LOW_POWER_VARIABLES) $(LOW_POWER_VIEWS)
	$(MAKE) --no-print-directory spares-list SPARE_LIST_DEF=$(LOW_POWER_DEF) \
	  SPARE_LIST_CSV=$(LOW_POWER_HANDOFF_DIR)/spares.csv
