# ==============================================================================
# mends.mk : the RTL mends' testbench runs, with and without the mends
# ==============================================================================

# The mends (patches/mends_rtl.patch) are part of release 2.2's gated copy,
# and their testbench runs part of its testbench copy
# (patches/mends_bench.patch), since the testbench files are locked. 'make
# mends-bench' runs every testbench run on the gated copy at both core
# periods, and 'make mends-bench-before' runs the new runs on the same copy
# without the RTL mends, where each must fail.
MENDS_DIR     = $(PROJECT_ROOT)/build/mends
MENDS_RUNS    = $(LP_MENDS_RUNS)
MENDS_PERIODS = 1.111 1.0

.PHONY: mends-source mends-bench mends-bench-before

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

# 'after' holds the gated copy as it is, 'before' the gated copy's RTL
# without the RTL mends, each with the gated copy's testbench.
mends-source: low-power-source
	@rm -rf $(MENDS_DIR)/before $(MENDS_DIR)/after && mkdir -p $(MENDS_DIR)/before $(MENDS_DIR)/after
	@cp -r $(LP_DIR)/source/rtl $(LP_DIR)/source/tb $(MENDS_DIR)/after/
	@cp -r $(CC_DIR)/source/rtl $(LP_DIR)/source/tb $(MENDS_DIR)/before/
	@patch -p1 --quiet --no-backup-if-mismatch -d $(MENDS_DIR)/before < $(LP_PATCH)
	@patch -p1 -R --quiet --no-backup-if-mismatch --dry-run -d $(MENDS_DIR)/after < $(LP_MENDS) > /dev/null \
	    || { echo "the gated copy does not carry the RTL mends"; exit 1; }
	@echo "gated copy in build/mends/after, its RTL without the mends in build/mends/before"

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

mends_build = cd $(PROJECT_ROOT) && $(MAKE) --no-print-directory bench-build BUILD=$(MENDS_DIR)/$(1) \
	    NUM_CORES=$(NUM_CORES) \
	    RTL_FILES="$(MENDS_DIR)/$(1)/rtl/vendace_pkg.sv $$(ls $(MENDS_DIR)/$(1)/rtl/*.sv | grep -v vendace_pkg | tr '\n' ' ') \
	    $$(ls rtl/macros/*.sv | tr '\n' ' ')" \
	    TB_FILES="$(addprefix $(MENDS_DIR)/$(1)/,$(TB_FILES))"

# A run passes on BENCH PASS as its last line with no error or assertion.
mends_run = log=$(MENDS_DIR)/$(1)/bench/$$run.$$period.log; \
	$(MENDS_DIR)/$(1)/bench/$(BENCH_TOP) +test=$$run +period_ns=$$period > $$log 2>&1; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	   && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then passed=1; else passed=0; fi

mends-bench: mends-source
	@$(call mends_build,after)
	@failed=; for run in $(BENCH_RUNS) $(MENDS_RUNS); do for period in $(MENDS_PERIODS); do \
	    $(call mends_run,after); \
	    if [ $$passed = 1 ]; then echo "PASS $$run at $$period ns"; \
	    else echo "FAIL $$run at $$period ns: $$(grep -h -m1 -e ERROR -e 'BENCH FAIL' -e '%Error' $$log)"; \
	         failed="$$failed $$run/$$period"; fi; \
	done; done; \
	if [ -n "$$failed" ]; then echo "MENDS BENCH FAILED:$$failed"; exit 1; fi; \
	echo "MENDS BENCH PASSED"

mends-bench-before: mends-source
	@$(call mends_build,before)
	@passing=; for run in $(MENDS_RUNS); do for period in $(MENDS_PERIODS); do \
	    $(call mends_run,before); \
	    if [ $$passed = 1 ]; then echo "PASSED on the unmended RTL: $$run at $$period ns"; passing="$$passing $$run/$$period"; \
	    else echo "fails as it must: $$run at $$period ns: $$(grep -h -m1 -e ERROR -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log)"; fi; \
	done; done; \
	if [ -n "$$passing" ]; then echo "MENDS BEFORE TEST FAILED:$$passing"; exit 1; fi; \
	echo "MENDS BEFORE TEST PASSED: every new run fails on the unmended RTL"

# ------------------------------------------------------------------------------
# Deskew's drain
# ------------------------------------------------------------------------------

# Sign-off's mutant draw on the gated copy leaves deskew's drain end inverted
# (mutant 28) alive in the twelve runs that it draws on. The relock run's
# slip of all four lanes must catch it: the edited copy must fail that run at
# both periods.
MENDS_DRAIN_EDIT = s/end else if (drained) begin/end else if (!drained) begin/

.PHONY: mends-drain-test

mends-drain-test: mends-source
	@rm -rf $(MENDS_DIR)/drain && mkdir -p $(MENDS_DIR)/drain
	@cp -r $(MENDS_DIR)/after/rtl $(MENDS_DIR)/after/tb $(MENDS_DIR)/drain/
	@sed -i '$(MENDS_DRAIN_EDIT)' $(MENDS_DIR)/drain/rtl/deskew.sv
	@[ $$(diff $(MENDS_DIR)/after/rtl/deskew.sv $(MENDS_DIR)/drain/rtl/deskew.sv | grep -c '^>') -eq 1 ] \
	    || { echo "MENDS DRAIN TEST FAILED: the edit did not apply once"; exit 1; }
	@$(call mends_build,drain)
	@passing=; run=relock; for period in $(MENDS_PERIODS); do \
	    $(call mends_run,drain); \
	    if [ $$passed = 1 ]; then echo "PASSED with the drain end inverted: relock at $$period ns"; passing="$$passing $$period"; \
	    else echo "fails as it must: relock at $$period ns: $$(grep -h -m1 -e ERROR -e 'BENCH FAIL' $$log)"; fi; \
	done; \
	if [ -n "$$passing" ]; then echo "MENDS DRAIN TEST FAILED:$$passing"; exit 1; fi; \
	echo "MENDS DRAIN TEST PASSED: the relock run fails with deskew's drain end inverted"
