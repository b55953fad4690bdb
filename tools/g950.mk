# 950 MHZ GRADE
# The patches of release 1.1, of the metal ECO and then of eco/950/ on a copy
# of the released RTL, model and bench in build/g950/src, synthesized with the
# grade's constraints and proved against its RTL.
include $(PROJECT_DIR)/tools/variant.mk

G950_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/950/*.patch))
$(eval $(call variant_sources,G950,g950,$(ECO_PATCHES) $(METAL_PATCHES) $(G950_PATCHES)))
$(eval $(call variant_synth,G950,g950,constraints/950/func.sdc))
$(eval $(call variant_equiv,G950,g950))
