# RELEASE 1.2 SPARE CELLS
# The ECO script eco/spares.tcl places the spare groups on a copy of release
# 1.1's routed database under build/spares/layout (flow variant spares) and
# routes their tie nets; the report, GDS, DEF and netlist follow as for the
# release.
include $(PROJECT_DIR)/tools/variant.mk

SPARES_SCRIPT = eco/spares.tcl
SPARES_SCRIPT_INPUTS = eco/tag_hits.tcl
SPARES_SUMMARY = new cells|tie nets
$(eval $(call variant_layout,SPARES,spares,$(ECO_RESULTS),5_9_release,$(ECO_SYNTH_NETLIST)))

.PHONY: spares-check spares-list

# the plan held against the final DEF and the edit list
spares-check: export SPARES_EDITS := $(SPARES_EDITS)
spares-check: CHECK_DEF = $(SPARES_DEF)
spares-check: CHECK_LOGS = $(SPARES_DIR)/checks
spares-check:
	$(call run_check,spares_plan)

# SPARE-CELL LIST
# One line a spare of the DEF given, with whether a later ECO has used it.
SPARE_LIST_DEF ?= $(SPARES_DEF)
SPARE_LIST_CSV ?= $(SPARES_LAYOUT_DIR)/spares.csv
spares-list:
	mkdir -p $(dir $(SPARE_LIST_CSV))
	SPARE_LIST_DEF=$(SPARE_LIST_DEF) SPARE_LIST_CSV=$(SPARE_LIST_CSV) SPARE_LIST_LEFS="$(LAYOUT_LEFS)" \
	  $(LAYOUT_TOOL) -exit $(PROJECT_DIR)/tools/spare_list.tcl > $(SPARE_LIST_CSV).log 2>&1 \
	  || { tail -5 $(SPARE_LIST_CSV).log; exit 1; }
	@tail -1 $(SPARE_LIST_CSV).log
