# RELEASE 1.2 METAL ECO
# The patches in eco/metal/ are applied after release 1.1's to a copy of the
# released RTL, model and bench in build/metal/src, which is synthesized for
# equivalence only. The layout keeps the spares base's netlist with the edits
# of eco/metal.tcl, made in metal alone.
include $(PROJECT_DIR)/tools/variant.mk

METAL_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/metal/*.patch))
$(eval $(call variant_sources,METAL,metal,$(ECO_PATCHES) $(METAL_PATCHES)))
$(eval $(call variant_synth,METAL,metal,$(SYNTH_SDC)))
$(eval $(call variant_equiv,METAL,metal))

# THE METAL ECO ON THE SPARES BASE
# It starts from a copy of the spares base's final database. The edits use
# spare cells alone, and only the nets they touch are routed again, below M5,
# in scratch sessions of the router.
METAL_CHANGED = $(METAL_LAYOUT_DIR)/metal_changed.txt
METAL_SCRIPT = eco/metal.tcl
METAL_SCRIPT_INPUTS = eco/metal_route.tcl eco/tag_hits.tcl
METAL_SCRIPT_ENV = METAL_CHANGED=$(METAL_CHANGED) METAL_ROUTE=$(PROJECT_DIR)/eco/metal_route.tcl \
  METAL_ROUTE_WORK=$(METAL_LAYOUT_DIR)/route
METAL_SUMMARY = spares used|nets touched|nets by routing status
$(eval $(call variant_layout,METAL,metal,$(SPARES_RESULTS),5_9_spares,$(ECO_SYNTH_NETLIST)))

# Every layer at and above M5 and every unchanged net keeps its wiring.
.PHONY: metal-layers
metal-layers: $(METAL_FINAL)
	python3 $(PROJECT_DIR)/eco/compare_layers.py $(SPARES_DEF) $(METAL_DEF) --changed $(METAL_CHANGED) \
	  --lef $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef > $(METAL_LAYOUT_DIR)/layers.txt 2>&1; status=$$?; \
	  tail -12 $(METAL_LAYOUT_DIR)/layers.txt; exit $$status
