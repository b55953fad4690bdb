# PROJECT CHECKS
# The specification's targets that sign-off does not measure, each a short
# OpenROAD script on the final layout. A script prints FIGURE lines and PASS or
# FAIL, and exits non-zero on a miss or when it cannot run.
CHECKS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
CHECKS_ROOT := $(patsubst %/,%,$(dir $(CHECKS_DIR)))

CHECK_TOOL ?= openroad
CHECK_THREADS ?= 4
CHECK_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECK_LOGS ?= $(CHECKS_ROOT)/build/checks

CHECK_DEF ?= $(CHECKS_ROOT)/build/layout/bpu_final.def
CHECK_FLOORPLAN_DEF ?= $(CHECKS_ROOT)/build/layout/bpu_floorplan.def
CHECK_SDC ?= $(CHECKS_ROOT)/constraints/func.sdc

# PARASITICS
# The timing checks read exactly the source named here: signoff for the
# corner's SPEF in the sign-off folder of the configuration, which must have
# been extracted from CHECK_DEF, or extract for our own extraction of that DEF.
# A missing source fails the check rather than falling back to the other.
CHECK_PARASITICS ?= signoff
CHECK_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/$(basename $(notdir $(or $(SIGNOFF_CONFIG),signoff/bpu.toml)))
CHECK_SPEF ?= $(CHECK_SIGNOFF)/parasitics/SS.spef
CHECK_FAST_SPEF ?= $(CHECK_SIGNOFF)/parasitics/FF.spef
CHECK_RCX ?= $(CHECK_PLATFORM)/rcx_patterns.rules

# the SRAM macro of the design under check
CHECK_SRAM_MASTER ?= fakeregfile_128x64

CHECK_LEFS ?= $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECK_PLATFORM)/lef/$(CHECK_SRAM_MASTER).lef $(CHECKS_ROOT)/views/droop_sensor.lef
CHECK_LIBS ?= $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    OA_$(vt)VT_SS_nldm_211120.lib.gz SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz, \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(CHECK_PLATFORM)/lib/NLDM/$(CHECK_SRAM_MASTER).lib $(CHECKS_ROOT)/views/droop_sensor_ss.lib

# fast corner, for the checks that time both corners
CHECK_FAST_LIBS ?= $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_FF_nldm_211120.lib.gz INVBUF_$(vt)VT_FF_nldm_220122.lib.gz \
    OA_$(vt)VT_FF_nldm_211120.lib.gz SEQ_$(vt)VT_FF_nldm_220123.lib SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz, \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(CHECK_PLATFORM)/lib/NLDM/$(CHECK_SRAM_MASTER).lib $(CHECKS_ROOT)/views/droop_sensor_ff.lib

CHECK_UTILIZATION_PCT ?= 54
CHECK_ENV = CHECK_SRAM_MASTER='$(CHECK_SRAM_MASTER)' CHECK_UTILIZATION_PCT='$(CHECK_UTILIZATION_PCT)' CHECK_DEF='$(CHECK_DEF)' CHECK_FLOORPLAN_DEF='$(CHECK_FLOORPLAN_DEF)' CHECK_SDC='$(CHECK_SDC)' \
  CHECK_PARASITICS='$(CHECK_PARASITICS)' CHECK_SIGNOFF='$(CHECK_SIGNOFF)' CHECK_SPEF='$(CHECK_SPEF)' \
  CHECK_RCX='$(CHECK_RCX)' CHECK_LEFS='$(CHECK_LEFS)' CHECK_LIBS='$(CHECK_LIBS)'

# the whole log stays in build/checks; the figures and the verdict are shown
define run_check
	@mkdir -p $(CHECK_LOGS)
	@echo "== $(1)"
	@cd $(CHECKS_ROOT) && $(CHECK_ENV) $(CHECK_TOOL) -exit -no_splash -threads $(CHECK_THREADS) \
	  $(CHECKS_DIR)/$(1).tcl > $(CHECK_LOGS)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(parasitics:|FIGURE|PASS|FAIL|miss:|Error)' $(CHECK_LOGS)/$(1).log; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECK_LOGS)/$(1).log; then echo FAIL; fi; \
	  exit $$status
endef

CHECK_NAMES = slvt_share clock_tree alert_delay sensor_keepout sensor_supply utilization
.PHONY: targets $(addprefix check-,$(subst _,-,$(CHECK_NAMES)))

# Every check runs, and the target fails if any of them failed.
targets:
	@failed=""; \
	for name in $(subst _,-,$(CHECK_NAMES)); do \
	  $(MAKE) --no-print-directory check-$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "TARGETS FAIL:$$failed"; exit 1; fi; \
	echo "TARGETS PASS"

check-slvt-share:
	$(call run_check,slvt_share)

check-clock-tree:
	$(call run_check,clock_tree)

check-alert-delay:
	$(call run_check,alert_delay)

check-sensor-keepout:
	$(call run_check,sensor_keepout)

check-sensor-supply:
	$(call run_check,sensor_supply)

check-utilization:
	$(call run_check,utilization)

# Each corner is a session of its own with its own log, and both always run.
check-sram-clocks:
	@mkdir -p $(CHECK_LOGS)
	@failed=0; \
	for corner in slow fast; do \
	  echo "== sram_clocks $$corner"; \
	  if [ $$corner = fast ]; then libs='$(CHECK_FAST_LIBS)'; spef='$(CHECK_FAST_SPEF)'; \
	  else libs='$(CHECK_LIBS)'; spef='$(CHECK_SPEF)'; fi; \
	  log=$(CHECK_LOGS)/sram_clocks_$$corner.log; \
	  (cd $(CHECKS_ROOT) && $(CHECK_ENV) CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_SPEF="$$spef" \
	    $(CHECK_TOOL) -exit -no_splash -threads $(CHECK_THREADS) $(CHECKS_DIR)/sram_clocks.tcl) > $$log 2>&1; status=$$?; \
	  grep -E '^(parasitics:|corner:|FIGURE|PASS|FAIL|miss:|Error)' $$log; \
	  if [ $$status -ne 0 ]; then failed=1; grep -q '^FAIL' $$log || echo FAIL; fi; \
	done; \
	exit $$failed

# AREA BY CLASS
# Area of CHECK_DEF by cell class and its wirelength by layer, for any stage.
# A report, not one of the targets.
.PHONY: area-classes
area-classes:
	$(call run_check,area_classes)

# SHORTFALL
# The routed database of CHECK_DEF with its sign-off SPEF, timed against the
# SDC in SHORTFALL_SDC: the endpoints that fall short, by class. An analysis
# for planning a faster grade, not one of the targets.
SHORTFALL_SDC ?= $(CHECKS_ROOT)/constraints/950/func.sdc
SHORTFALL_REPORT ?= $(CHECK_LOGS)/shortfall.rpt
.PHONY: shortfall
shortfall:
	@mkdir -p $(dir $(SHORTFALL_REPORT))
	cd $(CHECKS_ROOT) && $(CHECK_ENV) CHECK_SDC='$(SHORTFALL_SDC)' $(CHECK_TOOL) -exit -no_splash -threads $(CHECK_THREADS) \
	  $(CHECKS_DIR)/shortfall.tcl > $(SHORTFALL_REPORT) 2>&1; status=$$?; \
	  grep -E '^(parasitics|SHORTFALL|tns|wns|DONE|Error)' $(SHORTFALL_REPORT); \
	  [ $$status -eq 0 ] && grep -qx DONE $(SHORTFALL_REPORT)

# POWER BY GROUP
# Release 1.2, the 950 MHz grade and the low-power grade side by side, from
# their sign-off folders. The 850 MHz allowance is 17 x 2.0 mW for the SRAMs
# and 0.4 mW for the sensor; the 950 MHz grade's is shown, not checked.
POWER_GROUPS = release_1.2=$(CHECKS_ROOT)/build/signoff/bpu_metal,34.4 grade_950=$(CHECKS_ROOT)/build/signoff/bpu_950 \
  low_power=$(CHECKS_ROOT)/build/signoff/bpu_low_power,34.4
.PHONY: power-groups power-groups-compact
power-groups:
	@mkdir -p $(CHECK_LOGS)
	python3 $(CHECKS_DIR)/power_groups.py $(POWER_GROUPS) > $(CHECK_LOGS)/power_groups.txt 2>&1; status=$$?; \
	  cat $(CHECK_LOGS)/power_groups.txt; exit $$status

# the low-power grade beside the compact grade
power-groups-compact:
	$(MAKE) --no-print-directory power-groups CHECK_LOGS=$(CHECK_LOGS)/compact POWER_GROUPS="low_power=$(CHECKS_ROOT)/build/signoff/bpu_low_power,34.4 \
	  compact=$(CHECKS_ROOT)/build/signoff/bpu_compact,34.4"
