# RELEASE 1.4 AGAINST RELEASE 1.2, RTL TO RTL
# eqcheck reads word-level cells on the golden side only, so release 1.4's RTL is first taken to generic
# gates (rtl_gates.tcl: the gates before any optimisation, which the .gates.v suffix selects) and these are
# proved equal to its own reference. A copy of the gates with the 34 macro clock gates replaced by wires
# from clk (ungate_macro_clocks.py) is then proved equal to release 1.2's reference. Both jobs pair every
# register by name and hold no input at a constant. Only exit 0 of both, with every point compared,
# passes. The macro clock pins are left to the bench's clock assertion.
#   make low-power-equiv-rtl LOW_POWER_EQUIV_RTL=build/scratch/src LOW_POWER_EQUIV_NAME=scratch
LOW_POWER_EQUIV_RTL ?= $(LOW_POWER_SRC)
LOW_POWER_EQUIV_NAME ?= rtl
LOW_POWER_EQUIV_DIR = $(VARIANT_BUILD)/low-power/equiv/$(LOW_POWER_EQUIV_NAME)
LOW_POWER_EQUIV_RTL_FILES = $(shell $(DESIGN_PATHS) rtl $(LOW_POWER_EQUIV_RTL)/design.json 2>/dev/null)
LOW_POWER_EQUIV_THREADS ?= 4
LOW_POWER_EQUIV_BUDGET_S ?= 900

# The third counter bit of the base table's shadow entries (u_shadow_buffer.found_ctr[0][s][2]) is
# never read. Both references hold these eight bits, and the gates drop them with nothing depending on
# them, so each job leaves exactly eight points of the golden without a partner.
LOW_POWER_EQUIV_UNREAD ?= 8

.PHONY: low-power-equiv-rtl

# job file and run: $(1) job folder with in/golden.v and in/candidate.v, $(2) label
define low_power_equiv_job
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v', 'in/golden.v.boxes']" \
	  "  - ['in/candidate.v', 'in/golden.v.boxes']" \
	  "verilog_design1_top: bpu" \
	  "verilog_design2_top: bpu" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))]" \
	  "registers: paired" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "clock: [clk]" \
	  "control_rule: off" \
	  "threads: $(LOW_POWER_EQUIV_THREADS)" \
	  "budget_wall_s: $(LOW_POWER_EQUIV_BUDGET_S)" \
	  "report_json: eqcheck.json" > $(1)/job.yaml
	@cd $(1) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h -E 'Found difference|diagnosis|Verdict' eqcheck.log | cut -c1-400; \
	  python3 -c 'import json, sys; report = json.load(open("eqcheck.json")); \
	    golden, candidate = (design["compare_points"] for design in report["designs"]); \
	    compared = report["comparison"]["compare_points_compared"]; wanted = golden["collected"]; \
	    outputs, pins = report["counted"]["outputs_compared"], report["counted"]["box_pins_compared"]; \
	    stores, seconds = report["counted"]["stores"], report["resources"]["wall_s"]; \
	    unpaired = (golden["one_sided"], candidate["one_sided"]); \
	    print(f"$(2): {compared} of {wanted} points compared ({outputs} outputs, {pins} macro and sensor pins), " \
	          f"stores {stores[0]} and {stores[1]}, unpaired {unpaired[0]} and {unpaired[1]}, {seconds:.1f} s"); \
	    sys.exit(0 if report["exit_code"] == 0 and compared == wanted and golden["open"] == 0 \
	      and unpaired == ($(LOW_POWER_EQUIV_UNREAD), 0) else 1)' \
	  || status=1; exit $$status
endef

low-power-equiv-rtl: | $(METAL_DESIGN) $(LOW_POWER_DESIGN)
	@test -f $(LOW_POWER_EQUIV_RTL)/design.json || { echo "low-power-equiv-rtl: no design.json in $(LOW_POWER_EQUIV_RTL)"; exit 1; }
	rm -rf $(LOW_POWER_EQUIV_DIR)
	mkdir -p $(LOW_POWER_EQUIV_DIR)/gates/in $(LOW_POWER_EQUIV_DIR)/release/in

# gates of release 1.4 against its own reference
	cd $(PROJECT_DIR) && $(SYNTH_TOOL) tools/rtl_gates.tcl $(LOW_POWER_EQUIV_DIR)/gates/bpu.gates.v \
	  $(LOW_POWER_EQUIV_RTL_FILES) > $(LOW_POWER_EQUIV_DIR)/gates/gates.log 2>&1 \
	  || { tail -20 $(LOW_POWER_EQUIV_DIR)/gates/gates.log; exit 1; }
	cp $(LOW_POWER_EQUIV_DIR)/gates/bpu.gates.v $(LOW_POWER_EQUIV_DIR)/gates/in/candidate.v
	$(call variant_reference,LOW_POWER_EQUIV,$(LOW_POWER_EQUIV_DIR)/gates/in/golden.v,)
	$(call low_power_equiv_job,$(LOW_POWER_EQUIV_DIR)/gates,gates of 1.4 against 1.4)

# the same gates, macro clocks on clk, against release 1.2
	python3 $(PROJECT_DIR)/tools/ungate_macro_clocks.py $(LOW_POWER_EQUIV_DIR)/gates/in/candidate.v \
	  $(LOW_POWER_EQUIV_DIR)/release/in/candidate.v > $(LOW_POWER_EQUIV_DIR)/release/ungate.txt \
	  || { cat $(LOW_POWER_EQUIV_DIR)/release/ungate.txt; exit 1; }
	tail -1 $(LOW_POWER_EQUIV_DIR)/release/ungate.txt
	$(call variant_reference,METAL,$(LOW_POWER_EQUIV_DIR)/release/in/golden.v,)
	$(call low_power_equiv_job,$(LOW_POWER_EQUIV_DIR)/release,1.4 against 1.2)
	touch $(LOW_POWER_EQUIV_DIR)/proved

# PLACED NETLIST OF THE GRADE
# As equiv-place for release 1.0: the placed netlist, with its scan chains, against the grade's RTL,
# scan_out taken off both sides and scan_en held at 0. CI proves this netlist in place of release 1.0's.
LOW_POWER_PLACE_ODB = $(LOW_POWER_RESULTS)/3_place.odb
LOW_POWER_PLACE_EQUIV = $(VARIANT_BUILD)/low-power/equiv/place
.PHONY: low-power-equiv-place
low-power-equiv-place: low-power-place
	rm -rf $(LOW_POWER_PLACE_EQUIV)
	mkdir -p $(LOW_POWER_PLACE_EQUIV)/in
	cd $(LOW_POWER_PLACE_EQUIV) && LAYOUT_ODB=$(LOW_POWER_PLACE_ODB) LAYOUT_VERILOG=$(LOW_POWER_PLACE_EQUIV)/bpu.place.v \
	  $(NETLIST_TOOL) -exit $(PROJECT_DIR)/tools/layout_netlist.tcl > netlist.log 2>&1 || { tail -20 netlist.log; exit 1; }
	python3 $(PROJECT_DIR)/tools/drop_output.py $(LOW_POWER_PLACE_EQUIV)/bpu.place.v $(LOW_POWER_PLACE_EQUIV)/in/net.v scan_out
	cp -r $(LOW_POWER_SYNTH_DIR)/stages $(LOW_POWER_PLACE_EQUIV)/in/stages
	$(call variant_reference,LOW_POWER,$(LOW_POWER_PLACE_EQUIV)/in/ref.v,--remove-port scan_out)
	$(call equiv_job,$(LOW_POWER_PLACE_EQUIV))
	touch $(LOW_POWER_PLACE_EQUIV)/proved
