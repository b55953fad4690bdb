# RELEASE 1.2 METAL ECO
# The patches in eco/metal/ are applied after release 1.1's to a copy of the
# released RTL, model and bench in build/metal/src, which is synthesized for
# equivalence only. The layout keeps the spares base's netlist with the edits
# of eco/metal.tcl, made in metal alone.
METAL_DIR = $(PROJECT_DIR)/build/metal
METAL_SRC = $(METAL_DIR)/src
METAL_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/metal/*.patch))
METAL_DESIGN = $(METAL_SRC)/design.json
METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))' 2>/dev/null)
METAL_SYNTH_DIR = $(METAL_DIR)/synth
METAL_SYNTH_NETLIST = $(METAL_SYNTH_DIR)/bpu.synth.v
METAL_EQUIV_DIR = $(shell mkdir -p $(PROJECT_DIR)/build && cd $(PROJECT_DIR)/build && pwd -P)/metal/equiv

.PHONY: metal-src metal-synth metal-equiv-synth

# PATCHED SOURCES
METAL_SRC_STAMP = $(METAL_DIR)/stamps/src
$(call content_stamp,$(METAL_SRC_STAMP),$(ECO_PATCHES) $(METAL_PATCHES) $(RTL_FILES) design.json \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["bench"]["files"]))'),$(METAL_DESIGN))

metal-src: $(METAL_DESIGN)

$(METAL_DESIGN): $(METAL_SRC_STAMP)
	$(call stamp_ran,$(METAL_SRC_STAMP))
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cd $(PROJECT_DIR) && cp -r rtl model tb design.json $(METAL_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2]; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(sys.argv[1], "w"), indent=2)' \
	  $(METAL_DESIGN) $(patsubst $(PROJECT_DIR)/%,%,$(METAL_SRC))/

# SYNTHESIS OF THE PATCHED RTL
metal-synth: $(METAL_SYNTH_NETLIST)

$(METAL_SYNTH_NETLIST): $(METAL_DESIGN) tools/synth.tcl $(SYNTH_SDC)
	mkdir -p $(METAL_SYNTH_DIR)
	cd $(PROJECT_DIR) && $(SYNTH_TOOL) tools/synth.tcl $(METAL_SYNTH_DIR) $(SYNTH_SDC) $(METAL_RTL_FILES) \
	  > $(METAL_SYNTH_DIR)/bpu.synth.log 2>&1 || { tail -20 $(METAL_SYNTH_DIR)/bpu.synth.log; exit 1; }
	cat $(METAL_SYNTH_DIR)/bpu.flavours.rpt

define metal_reference
	$(SYNTH_TOOL) ref --top bpu $(addprefix --lib ,$(SYNTH_LIBS)) -o $(1) --findings $(1).found $(2) \
	  $(addprefix $(PROJECT_DIR)/,$(METAL_RTL_FILES)) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

metal-equiv-synth: $(METAL_EQUIV_DIR)/synth.proved

$(METAL_EQUIV_DIR)/synth.proved: $(METAL_SYNTH_NETLIST)
	rm -rf $(METAL_EQUIV_DIR)/synth
	mkdir -p $(METAL_EQUIV_DIR)/synth/in
	cp $(METAL_SYNTH_NETLIST) $(METAL_EQUIV_DIR)/synth/in/net.v
	cp -r $(METAL_SYNTH_DIR)/stages $(METAL_EQUIV_DIR)/synth/in/stages
	$(call metal_reference,$(METAL_EQUIV_DIR)/synth/in/ref.v,)
	$(call equiv_job,$(METAL_EQUIV_DIR)/synth)
	touch $@
