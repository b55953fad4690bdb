# RELEASE 1.7, THE DERIVATIVE ON 64-WORD REGISTER FILES
# Release 1.6.1's sources (build/r161/src) with the patch set of eco/rf64/ in
# the order below, in build/rf64/src. rtl.patch makes the table depth a
# parameter of the package and leaves it at 128 words; words.patch sets 64 words
# and puts in the 64-word macro, its wrapper and its model; model.patch and
# tb.patch give the reference model and the bench the same depth.
# build/rf64-128/src holds release 1.6.1's RTL with rtl.patch alone, which is
# proved equal to release 1.6.1's RTL.
RF64_PATCH_ORDER = rtl words model tb
RF64_PATCHES = $(foreach name,$(RF64_PATCH_ORDER),$(wildcard $(PROJECT_DIR)/eco/rf64/$(name).patch))
$(eval $(call variant_sources,RF64,rf64,$(ECO_PATCHES) $(METAL_PATCHES) $(LOW_POWER_PATCHES) $(R15_PATCHES) \
  $(R161_PATCHES) $(RF64_PATCHES)))
$(eval $(call variant_synth,RF64,rf64,constraints/rf64/func.sdc))
$(RF64_SYNTH_NETLIST) $(RF64_EQUIV_DIR)/synth.proved: SRAM_MASTER = fakeregfile_64x64
$(eval $(call variant_equiv,RF64,rf64))
$(eval $(call variant_sources,RF128,rf64-128,$(ECO_PATCHES) $(METAL_PATCHES) $(LOW_POWER_PATCHES) $(R15_PATCHES) \
  $(wildcard $(PROJECT_DIR)/eco/1_6_1/rtl.patch $(PROJECT_DIR)/eco/rf64/rtl.patch)))

RF64_SIGNOFF_CONFIG = signoff/bpu_rf64.toml
RF64_BENCH = BENCH_DESIGN=$(RF64_DESIGN) BENCH_RTL_DIR=$(RF64_SRC)/rtl BENCH_ASSERT_DIR=$(PROJECT_DIR)/build/bench_assert/rf64

.PHONY: regress-rf64 bench-rf64
regress-rf64: rf64-src
	$(MAKE) --no-print-directory regress REGRESS_DESIGN=$(RF64_DESIGN) REGRESS_NAME=rf64

bench-rf64: rf64-src
	signoff run $(RF64_SIGNOFF_CONFIG) --only $(if $(BENCH_ONLY),$(BENCH_ONLY),lock,design,bench,mutants,coverage) \
	  --out build/signoff/bpu_rf64_bench

# LAYOUT
# The derivative's netlist laid out by the compact grade's flow with the
# settings and hooks of flow/rf64/config.mk, in build/rf64/layout. Each
# rf64-NAME target is the layout target NAME of tools/layout.mk run in that
# folder.
RF64_LAYOUT_DIR = $(RF64_DIR)/layout
RF64_RESULTS = $(RF64_LAYOUT_DIR)/results/asap7/bpu/base
RF64_FINAL = $(RF64_RESULTS)/6_final.odb
RF64_DEF = $(RF64_LAYOUT_DIR)/bpu_final.def
RF64_SPARES_EDITS = $(RF64_LAYOUT_DIR)/spares_edits.txt
RF64_INPUTS = $(COMPACT_INPUTS) constraints/rf64/func.sdc \
  $(addprefix flow/rf64/,config.mk floorplan.tcl macros.tcl io.tcl io_status.tcl pins.txt post_cts.tcl spares.tcl)

RF64_VARIABLES = SRAM_MASTER=fakeregfile_64x64 LAYOUT_DIR=$(RF64_LAYOUT_DIR) LAYOUT_NETLIST=$(RF64_SYNTH_NETLIST) \
  LAYOUT_SDC=$(PROJECT_DIR)/constraints/rf64/func.sdc LAYOUT_CONFIG=$(PROJECT_DIR)/flow/rf64/config.mk \
  LAYOUT_EXTRA_INPUTS="$(RF64_INPUTS)" SPARES_EDITS=$(RF64_SPARES_EDITS)

.PHONY: rf64-floorplan rf64-place rf64-cts rf64-grt rf64-route rf64-final rf64-report rf64-picture rf64-pins

rf64-floorplan rf64-place rf64-cts rf64-grt rf64-route rf64-final: rf64-%: rf64-synth
	$(MAKE) --no-print-directory $* $(RF64_VARIABLES)

rf64-picture:
	$(MAKE) --no-print-directory layout-picture $(RF64_VARIABLES)

rf64-report:
	$(MAKE) --no-print-directory layout-report $(RF64_VARIABLES)

# The pin plan is generated from release 1.4's (flow/950/pins.txt) and
# committed; this target writes it again and shows any difference.
rf64-pins:
	mkdir -p $(RF64_DIR)
	python3 flow/rf64/pins.py flow/950/pins.txt $(RF64_DIR)/pins.txt
	diff flow/rf64/pins.txt $(RF64_DIR)/pins.txt

# The floorplan check runs on a copy of the placed design without the spares,
# as for the other grades, with the derivative's utilization and SRAM master
# as settings of the check.
RF64_CHECK_ODB = $(RF64_LAYOUT_DIR)/checks/3_place_without_spares.odb
.PHONY: rf64-layout-check rf64-spares-check
rf64-layout-check: rf64-place
	mkdir -p $(dir $(RF64_CHECK_ODB))
	cd $(RF64_LAYOUT_DIR) && LAYOUT_ODB=$(RF64_RESULTS)/3_place.odb LAYOUT_ODB_OUT=$(RF64_CHECK_ODB) \
	  $(LAYOUT_TOOL) -exit $(PROJECT_DIR)/flow/950/without_spares.tcl \
	  > $(dir $(RF64_CHECK_ODB))/without_spares.log 2>&1 \
	  || { tail -5 $(dir $(RF64_CHECK_ODB))/without_spares.log; exit 1; }
	FLOORPLAN_UTILIZATION_PCT=65 $(MAKE) --no-print-directory layout-check $(RF64_VARIABLES) \
	  LAYOUT_CHECK_ODB=$(RF64_CHECK_ODB) LAYOUT_CHECK_SCRIPT=$(PROJECT_DIR)/flow/rf64/check_floorplan.tcl

rf64-spares-check:
	$(MAKE) --no-print-directory spares-check SPARES_EDITS=$(RF64_SPARES_EDITS) CHECK_DEF=$(RF64_DEF) \
	  CHECK_LOGS=$(RF64_DIR)/checks CHECK_SRAM_MASTER=fakeregfile_64x64

# PLACED NETLIST
# The placed netlist, with its scan chains, against the derivative's RTL,
# scan_out taken off both sides and scan_en held at 0.
RF64_PLACE_EQUIV = $(VARIANT_BUILD)/rf64/equiv/place
.PHONY: rf64-equiv-place
rf64-equiv-place: SRAM_MASTER = fakeregfile_64x64
rf64-equiv-place: rf64-place
	rm -rf $(RF64_PLACE_EQUIV)
	mkdir -p $(RF64_PLACE_EQUIV)/in
	cd $(RF64_PLACE_EQUIV) && LAYOUT_ODB=$(RF64_RESULTS)/3_place.odb LAYOUT_VERILOG=$(RF64_PLACE_EQUIV)/bpu.place.v \
	  $(NETLIST_TOOL) -exit $(PROJECT_DIR)/tools/layout_netlist.tcl > netlist.log 2>&1 || { tail -20 netlist.log; exit 1; }
	python3 $(PROJECT_DIR)/tools/drop_output.py $(RF64_PLACE_EQUIV)/bpu.place.v $(RF64_PLACE_EQUIV)/in/net.v scan_out
	cp -r $(RF64_SYNTH_DIR)/stages $(RF64_PLACE_EQUIV)/in/stages
	$(call variant_reference,RF64,$(RF64_PLACE_EQUIV)/in/ref.v,--remove-port scan_out)
	$(call equiv_job,$(RF64_PLACE_EQUIV))
	touch $(RF64_PLACE_EQUIV)/proved

# SIGN-OFF AND CHECKS
RF64_CHECKS = CHECK_DEF=$(RF64_DEF) CHECK_FLOORPLAN_DEF=$(RF64_LAYOUT_DIR)/bpu_floorplan.def \
  CHECK_SDC=$(PROJECT_DIR)/constraints/rf64/func.sdc CHECK_SIGNOFF=$(PROJECT_DIR)/build/signoff/bpu_rf64 \
  CHECK_LOGS=$(PROJECT_DIR)/build/checks/rf64 CHECK_UTILIZATION_PCT=65 CHECK_SRAM_MASTER=fakeregfile_64x64
RF64_SCAN = SCAN_STAGE=rf64 SCAN_ODB=$(RF64_FINAL) SRAM_MASTER=fakeregfile_64x64 \
  SCAN_MODELS="$(addprefix $(PROJECT_DIR)/,tb/bpu_tb_pkg.sv model/droop_sensor.sv) $(RF64_SRC)/model/fakeregfile_64x64.sv"

.PHONY: early-rf64 rf64-area regress-gates-rf64 power-groups-rf64
early-rf64: rf64-place rf64-src
	signoff run $(RF64_SIGNOFF_CONFIG) --early $(RF64_LAYOUT_DIR)/bpu_place.def --out build/signoff/bpu_rf64.early

# area by class of the floorplan, placed and routed databases
rf64-area: rf64-final
	for stage in floorplan place final; do \
	  $(MAKE) --no-print-directory area-classes CHECK_DEF=$(RF64_LAYOUT_DIR)/bpu_$$stage.def \
	    CHECK_SRAM_MASTER=fakeregfile_64x64 CHECK_LOGS=$(PROJECT_DIR)/build/checks/rf64/area_$$stage || exit 1; \
	done

# the compact grade beside the derivative
power-groups-rf64:
	$(MAKE) --no-print-directory power-groups CHECK_LOGS=$(PROJECT_DIR)/build/checks/rf64 \
	  POWER_GROUPS="compact=$(PROJECT_DIR)/build/signoff/bpu_compact,34.4 rf64=$(PROJECT_DIR)/build/signoff/bpu_rf64,34.4"

# the derivative's bench list on its routed netlist, seeds 1 to 5
regress-gates-rf64: rf64-final rf64-src
	$(MAKE) --no-print-directory regress-gates REGRESS_NETLIST=$(RF64_LAYOUT_DIR)/bpu_final.v \
	  REGRESS_DESIGN=$(RF64_DESIGN) REGRESS_NAME=rf64-gates SRAM_MASTER=fakeregfile_64x64

# HAND-OFF VIEWS
RF64_HANDOFF_DIR = $(PROJECT_DIR)/build/handoff/rf64
RF64_VIEWS = HANDOFF_DIR=$(RF64_HANDOFF_DIR) VIEW_ODB=$(RF64_FINAL) \
  VIEW_GDS=$(RF64_RESULTS)/6_final.gds VIEW_NETLIST=$(RF64_LAYOUT_DIR)/bpu_final.v VIEW_DEF=$(RF64_DEF)
.PHONY: rf64-views
rf64-views: rf64-final
	$(MAKE) --no-print-directory layout-views views-readback $(RF64_VARIABLES) $(RF64_VIEWS) \
	  VIEW_SDC_DIR=$(PROJECT_DIR)/constraints/rf64
	$(MAKE) --no-print-directory spares-list SPARE_LIST_DEF=$(RF64_DEF) \
	  SPARE_LIST_CSV=$(RF64_HANDOFF_DIR)/spares.csv
