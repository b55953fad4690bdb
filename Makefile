PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF_CONFIG = signoff/bpu.toml
EARLY_DEF = build/layout/bpu_place.def

include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include tools/scan.mk
include checks/checks.mk

.DEFAULT_GOAL := ci
.PHONY: views signoff early equiv bench ci clean

# hand-off views of the routed block
views: final
	$(MAKE) layout-views

# The whole sign-off, from a clean build to GDS: the sign-off command, then
# the project's own checks of the targets it does not measure. Every step
# runs, and the target fails if any of them failed.
signoff: clean
	$(MAKE) final
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for step in targets xcheck "scan-sim SCAN_STAGE=final"; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF STEPS FAILED:$$failed"; exit 1; fi; \
	echo "SIGNOFF STEPS PASSED"

# constraints and taps of the placed block
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

equiv: equiv-synth place
	$(MAKE) equiv-place

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Every step runs, and the target fails if any of them failed.
ci:
	@failed=""; passed=0; count=0; \
	for step in bench xcheck synth place equiv-place early layout-check scan-sim; do \
	  echo "== $$step"; \
	  count=$$((count + 1)); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed="$$failed $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$((count - passed)) failed"; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS"

clean:
	rm -rf build/synth build/layout build/equiv build/signoff build/checks build/scan build/xcheck build/handoff
