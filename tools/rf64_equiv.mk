# RELEASE 1.7 AT 128 WORDS AGAINST RELEASE 1.6.1, RTL TO RTL
# rtl.patch makes the table depth a parameter and leaves it at 128 words, so build/rf64-128/src must be
# release 1.6.1's function with the same register names. As for low-power-equiv-rtl, the candidate RTL is
# taken to generic gates (rtl_gates.tcl) and proved equal to the reference of release 1.6.1's RTL, every
# register paired by name, no input held. Only exit 0, with every point compared, passes.
#   make rf64-equiv-rtl RF64_EQUIV_RTL=build/rf64_rtl_work/bad_hash RF64_EQUIV_NAME=bad_hash
RF64_EQUIV_RTL ?= $(RF128_SRC)
RF64_EQUIV_NAME ?= rtl
RF64_EQUIV_DIR = $(VARIANT_BUILD)/rf64-128/equiv/$(RF64_EQUIV_NAME)
RF64_EQUIV_RTL_FILES = $(shell $(DESIGN_PATHS) rtl $(RF64_EQUIV_RTL)/design.json 2>/dev/null)
RF64_EQUIV_THREADS ?= 4
RF64_EQUIV_BUDGET_S ?= 900

# Release 1.6.1 keeps the eight unread counter bits of low-power-equiv-rtl (u_shadow_buffer.found_ctr[0][s][2]):
# both references hold them and the gates drop them, so the golden keeps exactly eight unpaired points.
RF64_EQUIV_UNREAD ?= 8

.PHONY: rf64-equiv-rtl

rf64-equiv-rtl: | $(R161_DESIGN) $(RF128_DESIGN)
	@test -f $(RF64_EQUIV_RTL)/design.json || { echo "rf64-equiv-rtl: no design.json in $(RF64_EQUIV_RTL)"; exit 1; }
	rm -rf $(RF64_EQUIV_DIR)
	mkdir -p $(RF64_EQUIV_DIR)/in

# gates of the candidate
	cd $(PROJECT_DIR) && $(SYNTH_TOOL) tools/rtl_gates.tcl $(RF64_EQUIV_DIR)/bpu.gates.v \
	  $(RF64_EQUIV_RTL_FILES) > $(RF64_EQUIV_DIR)/gates.log 2>&1 \
	  || { tail -20 $(RF64_EQUIV_DIR)/gates.log; exit 1; }
	cp $(RF64_EQUIV_DIR)/bpu.gates.v $(RF64_EQUIV_DIR)/in/candidate.v

# reference of release 1.6.1
	$(call variant_reference,R161,$(RF64_EQUIV_DIR)/in/golden.v,)

# proof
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
	  "threads: $(RF64_EQUIV_THREADS)" \
	  "budget_wall_s: $(RF64_EQUIV_BUDGET_S)" \
	  "report_json: eqcheck.json" > $(RF64_EQUIV_DIR)/job.yaml
	@cd $(RF64_EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h -E 'Found difference|diagnosis|Verdict' eqcheck.log | cut -c1-400; \
	  python3 -c 'import json, sys; report = json.load(open("eqcheck.json")); \
	    golden, candidate = (design["compare_points"] for design in report["designs"]); \
	    compared = report["comparison"]["compare_points_compared"]; wanted = golden["collected"]; \
	    outputs, pins = report["counted"]["outputs_compared"], report["counted"]["box_pins_compared"]; \
	    stores, seconds = report["counted"]["stores"], report["resources"]["wall_s"]; \
	    unpaired = (golden["one_sided"], candidate["one_sided"]); \
	    print(f"$(RF64_EQUIV_NAME) against 1.6.1: {compared} of {wanted} points compared ({outputs} outputs, " \
	          f"{pins} macro and sensor pins), stores {stores[0]} and {stores[1]}, " \
	          f"unpaired {unpaired[0]} and {unpaired[1]}, {seconds:.1f} s"); \
	    sys.exit(0 if report["exit_code"] == 0 and compared == wanted and golden["open"] == 0 \
	      and unpaired == ($(RF64_EQUIV_UNREAD), 0) else 1)' \
	  || status=1; exit $$status
	touch $(RF64_EQUIV_DIR)/proved
