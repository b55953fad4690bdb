# RELEASE 1.1 ECO
# The patches in eco/ are applied to a copy of the released RTL, model and
# bench in build/eco/src, which is synthesized and proved on its own. The ECO
# script of eco/ edits a copy of the release's routed database under
# build/eco/layout (flow variant eco); the report, GDS, DEF and netlist follow
# as for the release.
include $(PROJECT_DIR)/tools/variant.mk

ECO_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/*.patch))
$(eval $(call variant_sources,ECO,eco,$(ECO_PATCHES)))

# SYNTHESIS OF THE PATCHED RTL
# The netlist that equivalence compares with the patched RTL; the layout keeps
# the released netlist with the ECO's edits.
$(eval $(call variant_synth,ECO,eco,$(SYNTH_SDC)))
$(eval $(call variant_equiv,ECO,eco))

# THE ECO ON THE ROUTED DATABASE
# It starts from a copy of the release's final database.
ECO_SCRIPT = eco/barrier.tcl
ECO_SUMMARY = nets rerouted|new cells|moved to their side
$(eval $(call variant_layout,ECO,eco,$(LAYOUT_RESULTS),5_9_release,$(ECO_SYNTH_NETLIST)))

# The final netlist of the ECO against the patched RTL, scan_out taken off
# both sides and scan_en held at 0.
.PHONY: eco-equiv
eco-equiv: $(ECO_EQUIV_DIR)/final.proved

$(ECO_EQUIV_DIR)/final.proved: $(ECO_FINAL) $(ECO_SYNTH_NETLIST)
	rm -rf $(ECO_EQUIV_DIR)/final
	mkdir -p $(ECO_EQUIV_DIR)/final/in
	python3 $(PROJECT_DIR)/tools/drop_output.py $(ECO_LAYOUT_DIR)/bpu_final.v $(ECO_EQUIV_DIR)/final/in/net.v scan_out
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/final/in/stages
	$(call variant_reference,ECO,$(ECO_EQUIV_DIR)/final/in/ref.v,--remove-port scan_out)
	$(call equiv_job,$(ECO_EQUIV_DIR)/final)
	touch $@
