# RELEASE 1.5, THE LOW-POWER GRADE WITH THE BENCH FIXES
# The patches of the low-power grade and then eco/1_5/ on a copy of the
# released RTL, model and bench in build/r15/src. The RTL is that of the
# low-power grade, so the release signs off the grade's synthesized netlist
# and routed database with its own bench.
R15_PATCHES = $(sort $(wildcard $(PROJECT_DIR)/eco/1_5/*.patch))
$(eval $(call variant_sources,R15,r15,$(ECO_PATCHES) $(METAL_PATCHES) $(LOW_POWER_PATCHES) $(R15_PATCHES)))

R15_SIGNOFF_CONFIG = signoff/bpu_1_5.toml
R15_BENCH = BENCH_DESIGN=$(R15_DESIGN) BENCH_RTL_DIR=$(R15_SRC)/rtl BENCH_ASSERT_DIR=$(PROJECT_DIR)/build/bench_assert/r15

.PHONY: regress-r15 rtl-same-r15
regress-r15: r15-src
	$(MAKE) --no-print-directory regress REGRESS_DESIGN=$(R15_DESIGN) REGRESS_NAME=r15

# The release keeps the grade's netlist only while the patched RTL is the grade's.
rtl-same-r15: r15-src low-power-src
	diff -r $(LOW_POWER_SRC)/rtl $(R15_SRC)/rtl && echo "r15: RTL equals the low-power grade's"
