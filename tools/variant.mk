ifndef VARIANT_BUILD

# VARIANTS
# A variant is a patched copy of the released RTL, model and bench with its
# synthesis and equivalence, or an ECO script on a copy of an earlier routed
# database, or both. Its make include calls the rules below with its prefix
# (ECO, METAL, ...) and its name, which is its build folder under build/, its
# flow variant and the first word of its targets. The rules define the
# variant's paths as PREFIX_DIR, PREFIX_SRC, PREFIX_SYNTH_NETLIST and so on.
VARIANT_BUILD := $(shell mkdir -p $(PROJECT_DIR)/build && cd $(PROJECT_DIR)/build && pwd -P)
DESIGN_PATHS = python3 $(PROJECT_DIR)/tools/design_paths.py
VARIANT_BENCH_FILES := $(shell $(DESIGN_PATHS) bench $(PROJECT_DIR)/design.json)

# PATCHED SOURCES
# $(call variant_sources,PREFIX,NAME,PATCHES): the released RTL, model, bench
# and design file under build/NAME/src with PATCHES applied in the order given.
# The copy's design file names its own files, and the specification of the
# project.
define variant_sources
$(1)_DIR = $$(PROJECT_DIR)/build/$(2)
$(1)_SRC = $$($(1)_DIR)/src
$(1)_SRC_PATCHES = $(3)
$(1)_DESIGN = $$($(1)_SRC)/design.json
$(1)_RTL_FILES = $$(shell $$(DESIGN_PATHS) rtl $$($(1)_DESIGN) 2>/dev/null)
$(1)_SRC_INPUTS = $$($(1)_SRC_PATCHES) $$(RTL_FILES) design.json
$(1)_SRC_STAMP = $$($(1)_DIR)/stamps/src
$$(call content_stamp,$$($(1)_SRC_STAMP),$$($(1)_SRC_INPUTS) $$(VARIANT_BENCH_FILES),$$($(1)_DESIGN))

.PHONY: $(2)-src
$(2)-src: $$($(1)_DESIGN)

$$($(1)_DESIGN): $$($(1)_SRC_STAMP)
	$$(call stamp_ran,$$($(1)_SRC_STAMP))
	rm -rf $$($(1)_SRC)
	mkdir -p $$($(1)_SRC)
	cd $$(PROJECT_DIR) && cp -r rtl model tb design.json $$($(1)_SRC)/
	for patch in $$($(1)_SRC_PATCHES); do patch -p1 --no-backup-if-mismatch -d $$($(1)_SRC) < $$$$patch || exit 1; done
	$$(DESIGN_PATHS) rebase $$($(1)_DESIGN) $$(patsubst $$(PROJECT_DIR)/%,%,$$($(1)_SRC))/
endef

# SYNTHESIS OF THE PATCHED RTL
# $(call variant_synth,PREFIX,NAME,SDC): the patched RTL through tools/synth.tcl
# with SDC, into build/NAME/synth. The stamp holds the patches and released
# files that the copy is made from, since the copy itself is redated each time
# it is made.
define variant_synth
$(1)_SYNTH_DIR = $$($(1)_DIR)/synth
$(1)_SYNTH_NETLIST = $$($(1)_SYNTH_DIR)/bpu.synth.v
$(1)_SYNTH_SDC = $(3)
$(1)_SYNTH_STAMP = $$($(1)_DIR)/stamps/synth
$$(call content_stamp,$$($(1)_SYNTH_STAMP),$$($(1)_SRC_INPUTS) tools/synth.tcl $$($(1)_SYNTH_SDC) $$(SENSOR_SLOW_LIB),$$($(1)_SYNTH_NETLIST))

.PHONY: $(2)-synth
$(2)-synth: $$($(1)_SYNTH_NETLIST)

$$($(1)_SYNTH_NETLIST): $$($(1)_SYNTH_STAMP) | $$($(1)_DESIGN)
	$$(call stamp_ran,$$($(1)_SYNTH_STAMP))
	mkdir -p $$($(1)_SYNTH_DIR)
	cd $$(PROJECT_DIR) && $$(SYNTH_TOOL) tools/synth.tcl $$($(1)_SYNTH_DIR) $$($(1)_SYNTH_SDC) $$($(1)_RTL_FILES) \
	  > $$($(1)_SYNTH_DIR)/bpu.synth.log 2>&1 || { tail -20 $$($(1)_SYNTH_DIR)/bpu.synth.log; exit 1; }
	cat $$($(1)_SYNTH_DIR)/bpu.flavours.rpt
endef

# EQUIVALENCE OF THE PATCHED NETLISTS
# $(call variant_reference,PREFIX,OUTPUT,WORDS): the reference of the patched
# RTL, with further words of gatesyn ref.
define variant_reference
	$(SYNTH_TOOL) ref --top bpu $(addprefix --lib ,$(SYNTH_LIBS)) -o $(2) --findings $(2).found $(3) \
	  $(addprefix $(PROJECT_DIR)/,$($(1)_RTL_FILES)) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# $(call variant_equiv,PREFIX,NAME): the synthesized netlist against the
# patched RTL, in build/NAME/equiv.
define variant_equiv
$(1)_EQUIV_DIR = $$(VARIANT_BUILD)/$(2)/equiv

.PHONY: $(2)-equiv-synth
$(2)-equiv-synth: $$($(1)_EQUIV_DIR)/synth.proved

$$($(1)_EQUIV_DIR)/synth.proved: $$($(1)_SYNTH_NETLIST)
	rm -rf $$($(1)_EQUIV_DIR)/synth
	mkdir -p $$($(1)_EQUIV_DIR)/synth/in
	cp $$($(1)_SYNTH_NETLIST) $$($(1)_EQUIV_DIR)/synth/in/net.v
	cp -r $$($(1)_SYNTH_DIR)/stages $$($(1)_EQUIV_DIR)/synth/in/stages
	$$(call variant_reference,$(1),$$($(1)_EQUIV_DIR)/synth/in/ref.v,)
	$$(call equiv_job,$$($(1)_EQUIV_DIR)/synth)
	touch $$@
endef

# AN ECO SCRIPT ON A ROUTED DATABASE
# $(call variant_layout,PREFIX,NAME,BASE,START,NETLIST): a copy of the final
# database and SDC in the results folder BASE, saved as stage START of flow
# variant NAME under build/NAME/layout, then the script PREFIX_SCRIPT through
# the flow's run target, with PREFIX_START, PREFIX_EDITS and PREFIX_SCRIPT_ENV
# in its environment. The lines of the edit list that match PREFIX_SUMMARY
# are shown, and the flow's final report, GDS, DEF and netlist follow as for
# the release. PREFIX_SCRIPT and PREFIX_SCRIPT_INPUTS are stamped. NETLIST is
# the flow's synthesis netlist, which the flow does not read again. The flow's
# settings are flow/config.mk unless PREFIX_CONFIG names others.
define variant_layout
$(1)_DIR = $$(PROJECT_DIR)/build/$(2)
$(1)_LAYOUT_DIR = $$($(1)_DIR)/layout
$(1)_RESULTS = $$($(1)_LAYOUT_DIR)/results/asap7/bpu/$(2)
$(1)_LOGS = $$($(1)_LAYOUT_DIR)/logs/asap7/bpu/$(2)
$(1)_REPORTS = $$($(1)_LAYOUT_DIR)/reports/asap7/bpu/$(2)
$(1)_BASE_RESULTS = $(3)
$(1)_START = $(4)
$(1)_EDITS = $$($(1)_LAYOUT_DIR)/$(2)_edits.txt
$(1)_DEF = $$($(1)_LAYOUT_DIR)/bpu_final.def
$(1)_FINAL = $$($(1)_RESULTS)/6_final.odb
$(1)_STAMP = $$($(1)_DIR)/stamps/layout
$$(call content_stamp,$$($(1)_STAMP),$$($(1)_SCRIPT) $$($(1)_SCRIPT_INPUTS) flow/final_report.tcl,$$($(1)_FINAL))

$(1)_ORFS = $$(MAKE) -j1 --no-print-directory -C $$(FLOW_HOME) -f $$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$$(or $$($(1)_CONFIG),$$(PROJECT_DIR)/flow/config.mk) \
  WORK_HOME=$$($(1)_LAYOUT_DIR) \
  FLOW_VARIANT=$(2) \
  OPENROAD_EXE=$$(LAYOUT_TOOL) \
  NUM_CORES=$$(LAYOUT_CORES) \
  SYNTH_NETLIST_FILES=$(5) \
  SDC_FILE=$$(LAYOUT_SDC) \
  BPU_SDC_FILE=$$(LAYOUT_SDC) \
  DONT_USE_CELLS='$$(LAYOUT_DONT_USE)' \
  -o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

.PHONY: $(2)-layout
$(2)-layout: $$($(1)_FINAL)

$$($(1)_FINAL): $$($(1)_BASE_RESULTS)/6_final.odb $$($(1)_STAMP)
	$$(call stamp_ran,$$($(1)_STAMP))
	rm -rf $$($(1)_LAYOUT_DIR)
	mkdir -p $$($(1)_RESULTS) $$($(1)_LOGS) $$($(1)_REPORTS)
	cp $$($(1)_BASE_RESULTS)/6_final.odb $$($(1)_RESULTS)/$$($(1)_START).odb
	cp $$($(1)_BASE_RESULTS)/6_final.sdc $$($(1)_RESULTS)/$$($(1)_START).sdc
	cp $$($(1)_BASE_RESULTS)/6_final.sdc $$($(1)_RESULTS)/5_route.sdc
	touch $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc
	$(1)_START=$$($(1)_START) $(1)_EDITS=$$($(1)_EDITS) $$($(1)_SCRIPT_ENV) \
	  $$($(1)_ORFS) run RUN_SCRIPT=$$(PROJECT_DIR)/$$($(1)_SCRIPT) RUN_LOG_NAME_STEM=5_9_$(2) > $$($(1)_LOGS)/$(2).log 2>&1 \
	  || { grep -E 'Error|ERROR' $$($(1)_LOGS)/$(2).log | head; exit 1; }
	grep -E '$$($(1)_SUMMARY)' $$($(1)_EDITS)
	$$($(1)_ORFS) do-6_final.sdc do-6_report
	$$($(1)_ORFS) do-gds
	cd $$($(1)_LAYOUT_DIR) && LAYOUT_ODB=$$($(1)_FINAL) LAYOUT_DEF_OUT=$$($(1)_DEF) \
	  $$(LAYOUT_TOOL) -exit $$(LAYOUT_DEF) > $$($(1)_LOGS)/def_final.log 2>&1
	cd $$($(1)_LAYOUT_DIR) && LAYOUT_ODB=$$($(1)_FINAL) LAYOUT_VERILOG=$$($(1)_LAYOUT_DIR)/bpu_final.v \
	  $$(LAYOUT_TOOL) -exit $$(PROJECT_DIR)/tools/layout_netlist.tcl > $$($(1)_LOGS)/netlist_final.log 2>&1
endef

endif
