# RELEASE 1.6.1, THE COMPACT GRADE WITH THREE RTL REPAIRS
# Release 1.5's sources (build/r15/src) with eco/1_6_1/ in the order below, in
# build/r161/src: rtl.patch orders two shadow entries of one ID by slot, keeps
# an ignored barrier request from holding the readies and rests the RTL's
# assertions after a scan shift; model.patch gives the reference model the same
# shadow order, and tb.patch adds a directed case for each repair. The netlist
# is laid out anew by the compact grade's flow and settings, in
# build/r161/layout, and a timing ECO mends its last setup misses.
R161_PATCH_ORDER = rtl model tb
R161_PATCHES = $(foreach name,$(R161_PATCH_ORDER),$(wildcard $(PROJECT_DIR)/eco/1_6_1/$(name).patch))
$(eval $(call variant_sources,R161,r161,$(ECO_PATCHES) $(METAL_PATCHES) $(LOW_POWER_PATCHES) $(R15_PATCHES) \
  $(R161_PATCHES)))
$(eval $(call variant_synth,R161,r161,constraints/func.sdc))
$(eval $(call variant_equiv,R161,r161))

R161_SIGNOFF_CONFIG = signoff/bpu_1_6_1.toml
R161_BENCH = BENCH_DESIGN=$(R161_DESIGN) BENCH_RTL_DIR=$(R161_SRC)/rtl BENCH_ASSERT_DIR=$(PROJECT_DIR)/build/bench_assert/r161

.PHONY: regress-r161 bench-r161
regress-r161: r161-src
	$(MAKE) --no-print-directory regress REGRESS_DESIGN=$(R161_DESIGN) REGRESS_NAME=r161

bench-r161: r161-src
	signoff run $(R161_SIGNOFF_CONFIG) --only $(if $(BENCH_ONLY),$(BENCH_ONLY),lock,design,bench,mutants,coverage) \
	  --out build/signoff/bpu_1_6_1_bench

# LAYOUT
R161_LAYOUT_DIR = $(R161_DIR)/layout
R161_RESULTS = $(R161_LAYOUT_DIR)/results/asap7/bpu/base
R161_FINAL = $(R161_RESULTS)/6_final.odb
R161_DEF = $(R161_LAYOUT_DIR)/bpu_final.def
R161_SPARES_EDITS = $(R161_LAYOUT_DIR)/spares_edits.txt

R161_VARIABLES = LAYOUT_DIR=$(R161_LAYOUT_DIR) LAYOUT_NETLIST=$(R161_SYNTH_NETLIST) \
  LAYOUT_SDC=$(PROJECT_DIR)/constraints/func.sdc LAYOUT_CONFIG=$(PROJECT_DIR)/flow/compact/config.mk \
  LAYOUT_EXTRA_INPUTS="$(COMPACT_INPUTS)" SPARES_EDITS=$(R161_SPARES_EDITS)

.PHONY: r161-floorplan r161-place r161-cts r161-grt r161-route r161-final r161-report r161-picture

r161-floorplan r161-place r161-cts r161-grt r161-route r161-final: r161-%: r161-synth
	$(MAKE) --no-print-directory $* $(R161_VARIABLES)

r161-picture:
	$(MAKE) --no-print-directory layout-picture $(R161_VARIABLES)

r161-report:
	$(MAKE) --no-print-directory layout-report $(R161_VARIABLES)

# TIMING ECO
# The early SRAM gate pairs of the routed block get buffers and its last setup
# misses are mended by threshold swaps, on a copy of its final database
# (flow/r161/timing_eco.tcl), in build/r161-eco
# (flow variant r161-eco); the report, GDS, DEF and netlist follow as for the
# layout. The checks, sign-off and views take this database.
R161_ECO_SCRIPT = flow/r161/timing_eco.tcl
R161_ECO_CONFIG = $(PROJECT_DIR)/flow/compact/config.mk
R161_ECO_SUMMARY = early|new cells|sensor|nets rerouted|pins now|swapped cells|setup
$(eval $(call variant_layout,R161_ECO,r161-eco,$(R161_RESULTS),5_9_r161,$(R161_SYNTH_NETLIST)))
r161-eco-layout: r161-final

# The floorplan check runs on a copy of the placed design without the spares,
# with the compact outline's utilization.
R161_CHECK_ODB = $(R161_LAYOUT_DIR)/checks/3_place_without_spares.odb
.PHONY: r161-layout-check r161-spares-check
r161-layout-check: r161-place
	mkdir -p $(dir $(R161_CHECK_ODB))
	cd $(R161_LAYOUT_DIR) && LAYOUT_ODB=$(R161_RESULTS)/3_place.odb LAYOUT_ODB_OUT=$(R161_CHECK_ODB) \
	  $(LAYOUT_TOOL) -exit $(PROJECT_DIR)/flow/950/without_spares.tcl \
	  > $(dir $(R161_CHECK_ODB))/without_spares.log 2>&1 \
	  || { tail -5 $(dir $(R161_CHECK_ODB))/without_spares.log; exit 1; }
	$(MAKE) --no-print-directory layout-check $(R161_VARIABLES) LAYOUT_CHECK_ODB=$(R161_CHECK_ODB) \
	  LAYOUT_CHECK_SCRIPT=$(PROJECT_DIR)/flow/compact/check_floorplan.tcl

r161-spares-check:
	$(MAKE) --no-print-directory spares-check SPARES_EDITS=$(R161_SPARES_EDITS) CHECK_DEF=$(R161_ECO_DEF) \
	  CHECK_LOGS=$(R161_DIR)/checks

# PLACED NETLIST
# The placed netlist, with its scan chains, against the release's RTL,
# scan_out taken off both sides and scan_en held at 0.
R161_PLACE_EQUIV = $(VARIANT_BUILD)/r161/equiv/place
.PHONY: r161-equiv-place
r161-equiv-place: r161-place
	rm -rf $(R161_PLACE_EQUIV)
	mkdir -p $(R161_PLACE_EQUIV)/in
	cd $(R161_PLACE_EQUIV) && LAYOUT_ODB=$(R161_RESULTS)/3_place.odb LAYOUT_VERILOG=$(R161_PLACE_EQUIV)/bpu.place.v \
	  $(NETLIST_TOOL) -exit $(PROJECT_DIR)/tools/layout_netlist.tcl > netlist.log 2>&1 || { tail -20 netlist.log; exit 1; }
	python3 $(PROJECT_DIR)/tools/drop_output.py $(R161_PLACE_EQUIV)/bpu.place.v $(R161_PLACE_EQUIV)/in/net.v scan_out
	cp -r $(R161_SYNTH_DIR)/stages $(R161_PLACE_EQUIV)/in/stages
	$(call variant_reference,R161,$(R161_PLACE_EQUIV)/in/ref.v,--remove-port scan_out)
	$(call equiv_job,$(R161_PLACE_EQUIV))
	touch $(R161_PLACE_EQUIV)/proved

# SIGN-OFF AND CHECKS
R161_CHECKS = CHECK_DEF=$(R161_ECO_DEF) CHECK_FLOORPLAN_DEF=$(R161_LAYOUT_DIR)/bpu_floorplan.def \
  CHECK_SIGNOFF=$(PROJECT_DIR)/build/signoff/bpu_1_6_1 CHECK_LOGS=$(PROJECT_DIR)/build/checks/r161 \
  CHECK_UTILIZATION_PCT=65
R161_SCAN = SCAN_STAGE=r161 SCAN_ODB=$(R161_ECO_FINAL)

.PHONY: early-r161 r161-area regress-gates-r161 power-groups-r161
early-r161: r161-place r161-src
	signoff run $(R161_SIGNOFF_CONFIG) --early $(R161_LAYOUT_DIR)/bpu_place.def --out build/signoff/bpu_1_6_1.early

# area by class of the floorplan, placed and routed databases, the last after the timing ECO
r161-area: r161-eco-layout
	for stage in floorplan place; do \
	  $(MAKE) --no-print-directory area-classes CHECK_DEF=$(R161_LAYOUT_DIR)/bpu_$$stage.def \
	    CHECK_LOGS=$(PROJECT_DIR)/build/checks/r161/area_$$stage || exit 1; \
	done
	$(MAKE) --no-print-directory area-classes CHECK_DEF=$(R161_ECO_DEF) CHECK_LOGS=$(PROJECT_DIR)/build/checks/r161/area_final

# power by groups of the release's sign-off run
power-groups-r161:
	$(MAKE) --no-print-directory power-groups CHECK_LOGS=$(PROJECT_DIR)/build/checks/r161 \
	  POWER_GROUPS="r161=$(PROJECT_DIR)/build/signoff/bpu_1_6_1,34.4"

# the release's bench list on its routed netlist, seeds 1 to 5
regress-gates-r161: r161-eco-layout r161-src
	$(MAKE) --no-print-directory regress-gates REGRESS_NETLIST=$(R161_ECO_LAYOUT_DIR)/bpu_final.v \
	  REGRESS_DESIGN=$(R161_DESIGN) REGRESS_NAME=r161-gates

# HAND-OFF VIEWS
R161_HANDOFF_DIR = $(PROJECT_DIR)/build/handoff/r161
R161_VIEWS = HANDOFF_DIR=$(R161_HANDOFF_DIR) VIEW_ODB=$(R161_ECO_FINAL) \
  VIEW_GDS=$(R161_ECO_RESULTS)/6_final.gds VIEW_NETLIST=$(R161_ECO_LAYOUT_DIR)/bpu_final.v VIEW_DEF=$(R161_ECO_DEF)
.PHONY: r161-views
r161-views: r161-eco-layout
	$(MAKE) --no-print-directory layout-views views-readback $(R161_VARIABLES) $(R161_VIEWS)
	$(MAKE) --no-print-directory spares-list SPARE_LIST_DEF=$(R161_ECO_DEF) \
	  SPARE_LIST_CSV=$(R161_HANDOFF_DIR)/spares.csv
