PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_CONFIG = signoff/bpu.toml
EARLY_DEF = build/layout/bpu_place.def

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/scan.mk
include tools/bench.mk
include tools/eco.mk
include tools/spares.mk
include tools/metal.mk
include tools/g950.mk
include tools/low_power.mk
include tools/low_power_equiv.mk
include tools/grade.mk
include tools/rdata.mk
include tools/regress.mk
include tools/r15.mk
include tools/compact.mk
include tools/r161.mk
include tools/rf64.mk
include tools/rf64_equiv.mk
include checks/checks.mk

.DEFAULT_GOAL := ci
.PHONY: views views-readback signoff early early-950 early-low-power equiv bench bench-eco bench-metal bench-950 \
  bench-low-power bench-r15 ci clean

# HAND-OFF VIEWS
# The views of the routed block, each read back once: the LEF abstract against
# the pin plan, the GDS against the routed DEF, the netlist with each corner's
# SPEF in the timer, and each corner's Liberty model against the port budgets.
# A read-back keeps its whole log and leaves a record only when it passes.
# Release 1.2 hands off the metal ECO's database, with the list of its spare
# cells.
METAL_VIEWS = VIEW_ODB=$(METAL_FINAL) VIEW_GDS=$(METAL_RESULTS)/6_final.gds VIEW_NETLIST=$(METAL_LAYOUT_DIR)/bpu_final.v \
  VIEW_DEF=$(METAL_DEF)
views: metal-layout
	$(MAKE) --no-print-directory layout-views views-readback $(METAL_VIEWS)
	$(MAKE) --no-print-directory spares-list SPARE_LIST_DEF=$(METAL_DEF) SPARE_LIST_CSV=$(HANDOFF_DIR)/spares.csv
	$(MAKE) --no-print-directory grade-views
	$(MAKE) --no-print-directory low-power-views
	$(MAKE) --no-print-directory compact-views

READBACK_DIR = $(HANDOFF_DIR)/readback
READBACK_PYTHON ?= $(or $(PYTHON_EXE),python3)
READBACK_STAMP = $(READBACK_DIR)/stamps/readback
VIEW_PERIOD_PS ?= 1176
$(call content_stamp,$(READBACK_STAMP),$(addprefix checks/,handoff_lef.tcl handoff_gds.py handoff_timing.tcl \
  handoff_liberty.py),$(READBACK_DIR)/liberty_ss.record)

# $(call read_back,COMMAND): run in the read-back folder, show the log without
# the tools' own notes, and keep it as the record if it ends with PASS
define read_back
	$(call stamp_ran,$(READBACK_STAMP))
	mkdir -p $(READBACK_DIR)
	cd $(READBACK_DIR) && $(1) > $(basename $@).log 2>&1; status=$$?; \
	  grep -Ev '^(Warning|\[INFO|\[WARNING|read |generated-by|$$)' $(basename $@).log; \
	  [ $$status -eq 0 ] && grep -qx PASS $(basename $@).log
	cp $(basename $@).log $@
endef

$(READBACK_DIR)/lef.record: $(addprefix $(HANDOFF_DIR)/,bpu.lef droop_sensor.lef) $(VIEW_DEF) \
  $(READBACK_STAMP)
	$(call read_back,HANDOFF_TECH_LEF=$(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef HANDOFF_LEF=$(HANDOFF_DIR)/bpu.lef \
	  HANDOFF_SENSOR_LEF=$(HANDOFF_DIR)/droop_sensor.lef HANDOFF_DEF=$(VIEW_DEF) \
	  $(CHECK_TOOL) -exit -no_splash $(PROJECT_DIR)/checks/handoff_lef.tcl)

$(READBACK_DIR)/gds.record: $(HANDOFF_DIR)/bpu.gds $(VIEW_DEF) $(READBACK_STAMP)
	$(call read_back,$(READBACK_PYTHON) $(PROJECT_DIR)/checks/handoff_gds.py $(HANDOFF_DIR)/bpu.gds \
	  $(VIEW_DEF) $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt '$(call layout_setting,GDS_ALLOW_EMPTY)')

$(READBACK_DIR)/timing_%.record: $(addprefix $(HANDOFF_DIR)/,bpu.v bpu_%.spef func.sdc droop_sensor_%.lib) \
  $(READBACK_STAMP)
	$(call read_back,HANDOFF_LIBS="$(filter-out %/droop_sensor_$*.lib,$(view_libs_$*)) $(HANDOFF_DIR)/droop_sensor_$*.lib" \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/bpu.v HANDOFF_SPEF=$(HANDOFF_DIR)/bpu_$*.spef HANDOFF_SDC=$(HANDOFF_DIR)/func.sdc \
	  HANDOFF_CORNER=$* HANDOFF_SRAM_MASTER=$(SRAM_MASTER) HANDOFF_RECORD=$(READBACK_DIR)/timing_$*.txt HANDOFF_PATHS=$(READBACK_DIR)/paths_$*.rpt \
	  sta -no_splash -exit $(PROJECT_DIR)/checks/handoff_timing.tcl)

$(READBACK_DIR)/liberty_%.record: $(addprefix $(HANDOFF_DIR)/,bpu_%.lib droop_sensor_%.lib bpu.v) \
  $(READBACK_DIR)/timing_%.record $(READBACK_STAMP)
	$(call read_back,HANDOFF_PERIOD_PS=$(VIEW_PERIOD_PS) python3 $(PROJECT_DIR)/checks/handoff_liberty.py $(HANDOFF_DIR)/bpu.v $* $(HANDOFF_DIR)/bpu_$*.lib \
	  $(HANDOFF_DIR)/droop_sensor_$*.lib $(READBACK_DIR)/timing_$*.txt)

views-readback: $(addprefix $(READBACK_DIR)/,lef.record gds.record \
  $(foreach corner,$(VIEW_CORNERS),timing_$(corner).record liberty_$(corner).record))

# The whole sign-off, from a clean build to GDS: release 1.0 is rebuilt and
# signed off with the release bars, then the ECO of release 1.1 is applied to
# its database, the spare cells of release 1.2 to that of 1.1, and the metal
# ECO of release 1.2 to the spares base, each signed off with its own
# configuration. The 950 MHz grade and the low-power grade are new
# implementations of release 1.2's function, and release 1.5 signs off the
# low-power grade's database with its own bench. Release 1.6 lays the
# low-power grade's netlist out in the compact outline, and release 1.6.1 lays
# out the same grade's RTL with three repairs by the same flow. Each is followed by
# the project's own checks of what the sign-off does not measure, and the
# views of release 1.2, of both grades and of the compact grade are built and
# read back. The flow checks through placement of release 1.0 and of the
# low-power grade, which CI runs for the compact grade, run here too. Every
# step runs, and the target fails if any of them failed.
SIGNOFF_ARGS ?= --release
ECO_SIGNOFF_CONFIG = signoff/bpu_eco.toml
ECO_CHECKS = CHECK_DEF=$(ECO_LAYOUT_DIR)/bpu_final.def CHECK_SIGNOFF=$(PROJECT_DIR)/build/signoff/bpu_eco \
  CHECK_LOGS=$(PROJECT_DIR)/build/checks/eco
ECO_XCHECK = XCHECK_DIR=$(PROJECT_DIR)/build/xcheck/eco XCHECK_DESIGN=$(ECO_DESIGN) XCHECK_SRC=build/eco/src/
ECO_SCAN = SCAN_STAGE=eco SCAN_ODB=$(ECO_FINAL)
ECO_BENCH = BENCH_DESIGN=$(ECO_DESIGN) BENCH_RTL_DIR=$(ECO_SRC)/rtl BENCH_ASSERT_DIR=$(PROJECT_DIR)/build/bench_assert/eco
SPARES_SIGNOFF_CONFIG = signoff/bpu_spares.toml
SPARES_CHECKS = CHECK_DEF=$(SPARES_DEF) CHECK_SIGNOFF=$(PROJECT_DIR)/build/signoff/bpu_spares \
  CHECK_LOGS=$(PROJECT_DIR)/build/checks/spares
SPARES_SCAN = SCAN_STAGE=spares SCAN_ODB=$(SPARES_FINAL)
METAL_SIGNOFF_CONFIG = signoff/bpu_metal.toml
METAL_CHECKS = CHECK_DEF=$(METAL_DEF) CHECK_SIGNOFF=$(PROJECT_DIR)/build/signoff/bpu_metal \
  CHECK_LOGS=$(PROJECT_DIR)/build/checks/metal
METAL_XCHECK = XCHECK_DIR=$(PROJECT_DIR)/build/xcheck/metal XCHECK_DESIGN=$(METAL_DESIGN) XCHECK_SRC=build/metal/src/
METAL_SCAN = SCAN_STAGE=metal SCAN_ODB=$(METAL_FINAL)
METAL_BENCH = BENCH_DESIGN=$(METAL_DESIGN) BENCH_RTL_DIR=$(METAL_SRC)/rtl \
  BENCH_ASSERT_DIR=$(PROJECT_DIR)/build/bench_assert/metal
GRADE_SIGNOFF_CONFIG = signoff/bpu_950.toml
GRADE_CHECKS = CHECK_DEF=$(GRADE_DEF) CHECK_FLOORPLAN_DEF=$(GRADE_LAYOUT_DIR)/bpu_floorplan.def CHECK_SDC=$(GRADE_SDC) \
  CHECK_SIGNOFF=$(PROJECT_DIR)/build/signoff/bpu_950 CHECK_LOGS=$(PROJECT_DIR)/build/checks/g950
GRADE_XCHECK = XCHECK_DIR=$(PROJECT_DIR)/build/xcheck/g950 XCHECK_DESIGN=$(G950_DESIGN) XCHECK_SRC=build/g950/src/
GRADE_SCAN = SCAN_STAGE=g950 SCAN_ODB=$(GRADE_FINAL)
GRADE_BENCH = BENCH_DESIGN=$(G950_DESIGN) BENCH_RTL_DIR=$(G950_SRC)/rtl \
  BENCH_ASSERT_DIR=$(PROJECT_DIR)/build/bench_assert/g950
LOW_POWER_SIGNOFF_CONFIG = signoff/bpu_low_power.toml
LOW_POWER_CHECKS = CHECK_DEF=$(LOW_POWER_DEF) CHECK_FLOORPLAN_DEF=$(LOW_POWER_LAYOUT_DIR)/bpu_floorplan.def \
  CHECK_SIGNOFF=$(PROJECT_DIR)/build/signoff/bpu_low_power CHECK_LOGS=$(PROJECT_DIR)/build/checks/low-power
LOW_POWER_XCHECK = XCHECK_DIR=$(PROJECT_DIR)/build/xcheck/low-power XCHECK_DESIGN=$(LOW_POWER_DESIGN) \
  XCHECK_SRC=build/low-power/src/
LOW_POWER_SCAN = SCAN_STAGE=low-power SCAN_ODB=$(LOW_POWER_FINAL)
LOW_POWER_BENCH = BENCH_DESIGN=$(LOW_POWER_DESIGN) BENCH_RTL_DIR=$(LOW_POWER_SRC)/rtl \
  BENCH_ASSERT_DIR=$(PROJECT_DIR)/build/bench_assert/low-power
R15_CHECKS = CHECK_DEF=$(LOW_POWER_DEF) CHECK_FLOORPLAN_DEF=$(LOW_POWER_LAYOUT_DIR)/bpu_floorplan.def \
  CHECK_SIGNOFF=$(PROJECT_DIR)/build/signoff/bpu_1_5 CHECK_LOGS=$(PROJECT_DIR)/build/checks/r15

# A dry run (make -n) runs the recipe lines that hold $(MAKE), so the sign-off
# command in them is only printed then.
DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),echo )

signoff: clean
	$(MAKE) final
	@failed=""; \
	echo "== release 1.0"; \
	$(DRY_RUN)signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for step in targets xcheck "scan-sim SCAN_STAGE=final" bench-assert equiv-place early layout-check; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "== release 1.1"; \
	$(MAKE) --no-print-directory eco-src eco-layout eco-synth || failed="$$failed eco"; \
	$(DRY_RUN)signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff-eco"; \
	for step in "targets $(ECO_CHECKS)" "xcheck $(ECO_XCHECK)" "scan-sim $(ECO_SCAN)" "bench-assert $(ECO_BENCH)"; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $${step%% *}-eco"; \
	done; \
	echo "== release 1.2, spares base"; \
	$(MAKE) --no-print-directory spares-layout || failed="$$failed spares"; \
	$(DRY_RUN)signoff run $(SPARES_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff-spares"; \
	for step in "targets $(SPARES_CHECKS)" spares-check "scan-sim $(SPARES_SCAN)"; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $${step%% *}-spares"; \
	done; \
	echo "== release 1.2, metal ECO"; \
	$(MAKE) --no-print-directory metal-src metal-layout metal-synth || failed="$$failed metal"; \
	$(DRY_RUN)signoff run $(METAL_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff-metal"; \
	for step in "targets $(METAL_CHECKS)" metal-layers "xcheck $(METAL_XCHECK)" "scan-sim $(METAL_SCAN)" \
	  "bench-assert $(METAL_BENCH)" "rdata-equiv-release RDATA_RELEASE=metal"; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $${step%% *}-metal"; \
	done; \
	echo "== release 1.3, 950 MHz grade"; \
	$(MAKE) --no-print-directory g950-src g950-synth grade-final || failed="$$failed grade"; \
	$(DRY_RUN)signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff-grade"; \
	for step in "targets $(GRADE_CHECKS)" grade-spares-check grade-layout-check grade-pins grade-rtl \
	  "xcheck $(GRADE_XCHECK)" "scan-sim $(GRADE_SCAN)" "bench-assert $(GRADE_BENCH)" \
	  "rdata-equiv-release RDATA_RELEASE=g950" early-950; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $${step%% *}-grade"; \
	done; \
	echo "== release 1.4, low-power grade"; \
	$(MAKE) --no-print-directory low-power-src low-power-synth low-power-final || failed="$$failed low-power"; \
	$(DRY_RUN)signoff run $(LOW_POWER_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff-low-power"; \
	for step in "targets $(LOW_POWER_CHECKS)" "check-sram-clocks $(LOW_POWER_CHECKS)" low-power-spares-check low-power-layout-check "xcheck $(LOW_POWER_XCHECK)" \
	  "scan-sim $(LOW_POWER_SCAN)" "bench-assert $(LOW_POWER_BENCH)" low-power-equiv-rtl low-power-equiv-synth \
	  "rdata-equiv-release RDATA_RELEASE=low-power" power-groups low-power-equiv-place early-low-power; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $${step%% *}-low-power"; \
	done; \
	echo "== release 1.5, the low-power grade with the bench fixes"; \
	$(MAKE) --no-print-directory r15-src rtl-same-r15 || failed="$$failed r15"; \
	$(DRY_RUN)signoff run $(R15_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff-r15"; \
	for step in "targets $(R15_CHECKS)" "check-sram-clocks $(R15_CHECKS)" "bench-assert $(R15_BENCH)" regress-r15; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $${step%% *}-r15"; \
	done; \
	echo "== release 1.6, compact grade"; \
	$(MAKE) --no-print-directory compact-pins compact-final || failed="$$failed compact"; \
	$(DRY_RUN)signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff-compact"; \
	for step in "targets $(COMPACT_CHECKS)" "check-sram-clocks $(COMPACT_CHECKS)" compact-spares-check \
	  compact-layout-check "scan-sim $(COMPACT_SCAN)" compact-equiv-place early-compact power-groups-compact \
	  compact-area regress-gates-compact views; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $${step%% *}-compact"; \
	done; \
	echo "== release 1.6.1, compact grade with three RTL repairs"; \
	$(MAKE) --no-print-directory r161-src r161-synth r161-equiv-synth r161-final r161-eco-layout || failed="$$failed r161"; \
	$(DRY_RUN)signoff run $(R161_SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff-r161"; \
	for step in "targets $(R161_CHECKS)" "check-sram-clocks $(R161_CHECKS)" r161-spares-check \
	  r161-layout-check "scan-sim $(R161_SCAN)" "bench-assert $(R161_BENCH)" r161-equiv-place early-r161 \
	  power-groups-r161 r161-area regress-r161 regress-gates-r161 r161-views; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $${step%% *}-r161"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF STEPS FAILED:$$failed"; exit 1; fi; \
	echo "SIGNOFF STEPS PASSED"

# constraints and taps of the placed block
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

equiv: equiv-synth place
	$(MAKE) equiv-place

# BENCH_ONLY, when given, replaces each bench target's list of checks.
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(if $(BENCH_ONLY),$(BENCH_ONLY),lock,design,bench,mutants,coverage)

# the patched copy of release 1.1, in a folder of its own
bench-eco: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(if $(BENCH_ONLY),$(BENCH_ONLY),lock,design,bench,mutants) --out build/signoff/bpu_eco_bench

# the patched copy of release 1.2, in a folder of its own
bench-metal: metal-src
	signoff run $(METAL_SIGNOFF_CONFIG) --only $(if $(BENCH_ONLY),$(BENCH_ONLY),lock,design,bench,mutants) --out build/signoff/bpu_metal_bench

# the patched copy of the 950 MHz grade, in a folder of its own
bench-950: g950-src
	signoff run signoff/bpu_950.toml --only $(if $(BENCH_ONLY),$(BENCH_ONLY),lock,design,bench,mutants) --out build/signoff/bpu_950_bench

# constraints and taps of the grade's placed block
early-950: grade-place
	signoff run signoff/bpu_950.toml --early $(GRADE_LAYOUT_DIR)/bpu_place.def --out build/signoff/bpu_950.early

# the patched copy of the low-power grade, in a folder of its own
bench-low-power: low-power-src
	signoff run $(LOW_POWER_SIGNOFF_CONFIG) --only $(if $(BENCH_ONLY),$(BENCH_ONLY),lock,design,bench,mutants,coverage) --out build/signoff/bpu_low_power_bench

# the bench of release 1.5, in a folder of its own
bench-r15: r15-src
	signoff run $(R15_SIGNOFF_CONFIG) --only $(if $(BENCH_ONLY),$(BENCH_ONLY),lock,design,bench,mutants,coverage) \
	  --out build/signoff/bpu_1_5_bench

# constraints and taps of the low-power grade's placed block
early-low-power: low-power-place
	signoff run $(LOW_POWER_SIGNOFF_CONFIG) --early $(LOW_POWER_LAYOUT_DIR)/bpu_place.def \
	  --out build/signoff/bpu_low_power.early

# CI
# The patched sources are made first. Three lanes then run side by side, each
# a list of steps in turn: the bench of release 1.6.1 with its mutants and
# coverage and with the RTL's assertions, and the 64-word derivative's RTL at
# 128 words proved equal to release 1.6.1's; the lock, design and bench checks
# of every other released configuration and the lock and design checks of the
# compact grade and the derivative, release 1.0's bench with the RTL's
# assertions and the four-state check; and release 1.6.1's flow through
# placement with its equivalence, early sign-off, floorplan check and scan
# shift, then the derivative's flow through placement with its early sign-off
# and floorplan check. The mutants and coverage of the other benches, and the
# flows of release 1.0, the low-power grade and release 1.6, run in make
# signoff. Every step runs, each lane keeps its log in build/ci, and the target
# fails if any step failed.
CI_ONLY = lock,design,bench
CI_LANE_CURRENT = bench-r161 "bench-assert $(R161_BENCH)" rf64-equiv-rtl
CI_LANE_RELEASED = "bench BENCH_ONLY=$(CI_ONLY)" "bench-eco BENCH_ONLY=$(CI_ONLY)" "bench-metal BENCH_ONLY=$(CI_ONLY)" \
  "bench-950 BENCH_ONLY=$(CI_ONLY)" "bench-low-power BENCH_ONLY=$(CI_ONLY)" \
  "bench-r15 BENCH_ONLY=$(CI_ONLY)" bench-compact "bench-rf64 BENCH_ONLY=lock,design" bench-assert xcheck
CI_LANE_FLOW = r161-place r161-equiv-place early-r161 r161-layout-check \
  "scan-sim SCAN_STAGE=r161-place SCAN_ODB=$(R161_RESULTS)/3_place.odb" rf64-place early-rf64 rf64-layout-check
CI_DIR = $(PROJECT_DIR)/build/ci

# $(call ci_lane,NAME,STEPS): the steps in turn, with their times, into build/ci/NAME.log
define ci_lane
	( for step in $(2); do \
	    start=$$(date +%s); \
	    echo "ci-start $$step"; \
	    if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; fi; \
	    echo "ci-step $$result $$(( $$(date +%s) - start )) s $${step%% *}"; \
	  done; echo "ci-lane-done $(1)" ) > $(CI_DIR)/$(1).log 2>&1
endef

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(call ci_lane,sources,"eco-src metal-src g950-src low-power-src r15-src r161-src rf64-src rf64-128-src"); \
	$(call ci_lane,current,$(CI_LANE_CURRENT)) & \
	$(call ci_lane,released,$(CI_LANE_RELEASED)) & \
	$(call ci_lane,flow,$(CI_LANE_FLOW)) & \
	wait; \
	for lane in sources current released flow; do echo "==== lane $$lane"; cat $(CI_DIR)/$$lane.log; done; \
	echo "==== steps"; \
	grep -h '^ci-step' $(CI_DIR)/*.log; \
	started=$$(cat $(CI_DIR)/*.log | grep -c '^ci-start'); \
	count=$$(cat $(CI_DIR)/*.log | grep -c '^ci-step'); \
	passed=$$(cat $(CI_DIR)/*.log | grep -c '^ci-step pass'); \
	lanes=$$(cat $(CI_DIR)/*.log | grep -c '^ci-lane-done'); \
	failed=$$(cat $(CI_DIR)/*.log | grep '^ci-step FAIL' | awk '{print $$5}' | tr '\n' ' '); \
	echo "ci: $$passed passed, $$((count - passed)) failed, $$lanes of 4 lanes ended, $$(( $$(date +%s) - start )) s"; \
	if [ $$lanes -ne 4 ] || [ $$started -ne $$count ] || [ $$count -eq 0 ] || [ $$passed -ne $$count ]; then \
	  echo "CI FAIL: $$failed"; exit 1; fi; \
	echo "CI PASS"

clean:
	rm -rf build/synth build/layout build/equiv build/signoff build/checks build/scan build/xcheck build/handoff \
	  build/bench_assert build/eco build/spares build/metal build/g950 build/low-power build/r15 build/regress \
	  build/rf64 build/rf64-128 build/r161 build/r161-eco
