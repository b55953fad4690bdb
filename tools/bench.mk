PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: bench-assert

# BENCH WITH ASSERTIONS
# Every run of the bench in design.json, on the RTL, in poppy, which keeps the RTL's assertions and exits 1
# on a failed one or on $error. A run also fails when its last BENCH line is not BENCH PASS. The clock gate
# cell comes from the kit's model, run without its timing checks. BENCH_RTL_DIR points the build at another
# copy of the RTL, such as one with a planted fault.
BENCH_ASSERT_DIR = $(PROJECT_DIR)/build/bench_assert
BENCH_RTL_DIR ?= $(PROJECT_DIR)/rtl
BENCH_DESIGN = $(PROJECT_DIR)/design.json
BENCH_RTL = $(shell python3 -c 'import json, os; print(" ".join(os.path.basename(f) for f in json.load(open("$(BENCH_DESIGN)"))["files"]))')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

bench-assert:
	rm -rf $(BENCH_ASSERT_DIR)
	mkdir -p $(BENCH_ASSERT_DIR)/cache
	printf '%s\n' $(addprefix $(abspath $(BENCH_RTL_DIR))/,$(BENCH_RTL)) $(addprefix $(PROJECT_DIR)/,$(BENCH_FILES)) \
	  $(BENCH_CELLS) > $(BENCH_ASSERT_DIR)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(BENCH_ASSERT_DIR)/runs.txt
	@cd $(PROJECT_DIR) && failed=""; passed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_ASSERT_DIR)/run.$$name.log; \
	  start=$$(date +%s%N); \
	  if poppy sim -f $(BENCH_ASSERT_DIR)/files.f --top bpu_tb --seed 1 -nospecify --timescale 1ns/1ps \
	       --cache $(BENCH_ASSERT_DIR)/cache $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 \
	     && [ "$$(grep -a '^BENCH' $$log | tail -1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed="$$failed $$name"; result=FAIL; \
	  fi; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  printf '%-24s %s %3d.%d s  %s\n' "$$name" "$$result" $$((tenths / 10)) $$((tenths % 10)) \
	    "$$(grep -a -v warning $$log | grep -a -m1 -i 'assert\|BENCH FAIL' | cut -c1-110)"; \
	done < $(BENCH_ASSERT_DIR)/runs.txt; \
	echo "bench-assert: $$passed passed, $$(echo $$failed | wc -w) failed"; \
	[ -z "$$failed" ]
