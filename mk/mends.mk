# ==============================================================================
# mends.mk : the RTL mends' testbench runs, with and without the mends
# ==============================================================================

# The RTL mends (patches/mends_rtl.patch) and deskew's search mend
# (patches/deskew_search.patch) are part of release 2.3's gated copy, and
# their testbench runs part of its testbench copy (patches/mends_bench.patch),
# since the testbench files are locked. 'make mends-bench' runs every
# testbench run on the gated copy at both core periods. 'make
# mends-bench-before' runs the five runs of the RTL mends on the same copy
# without any mend, where each must fail, and 'make search-bench-before' the
# two search runs on release 2.2's RTL, with the RTL mends but not the search
# mend, where each must fail at 0.9 GHz.
MENDS_DIR          = $(PROJECT_ROOT)/build/mends
MENDS_RUNS         = $(LP_MENDS_RUNS)
MENDS_BEFORE_RUNS  = refresh_lowered refresh_disable reset_overlap read_in_flight relock
MENDS_PERIODS      = 1.111 1.0
SEARCH_RUNS        = search search_random
SEARCH_PERIOD      = 1.111

.PHONY: mends-source mends-bench mends-bench-before search-bench-before

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

# 'after' holds the gated copy as it is, 'before' the gated copy's RTL
# without any mend and 'release_2_2' with the RTL mends alone, each with the
# gated copy's testbench. The gated copy's RTL must be release 2.2's with
# the search mend on top.
mends-source: low-power-source
	@rm -rf $(MENDS_DIR)/before $(MENDS_DIR)/release_2_2 $(MENDS_DIR)/after $(MENDS_DIR)/check
	@mkdir -p $(MENDS_DIR)/before $(MENDS_DIR)/after
	@cp -r $(LP_DIR)/source/rtl $(LP_DIR)/source/tb $(MENDS_DIR)/after/
	@cp -r $(CC_DIR)/source/rtl $(LP_DIR)/source/tb $(MENDS_DIR)/before/
	@patch -p1 --quiet --no-backup-if-mismatch -d $(MENDS_DIR)/before < $(LP_PATCH)
	@cp -r $(MENDS_DIR)/before $(MENDS_DIR)/release_2_2
	@patch -p1 --quiet --no-backup-if-mismatch -d $(MENDS_DIR)/release_2_2 < $(LP_MENDS)
	@cp -r $(MENDS_DIR)/release_2_2 $(MENDS_DIR)/check
	@patch -p1 --quiet --no-backup-if-mismatch -d $(MENDS_DIR)/check < $(LP_SEARCH)
	@diff -r -q $(MENDS_DIR)/check/rtl $(MENDS_DIR)/after/rtl > /dev/null \
	    || { echo "the gated copy is not release 2.2's RTL with the search mend"; exit 1; }
	@rm -rf $(MENDS_DIR)/check
	@echo "gated copy in build/mends/after, release 2.2's RTL in build/mends/release_2_2, without the mends in build/mends/before"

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
	@passing=; for run in $(MENDS_BEFORE_RUNS); do for period in $(MENDS_PERIODS); do \
	    $(call mends_run,before); \
	    if [ $$passed = 1 ]; then echo "PASSED on the unmended RTL: $$run at $$period ns"; passing="$$passing $$run/$$period"; \
	    else echo "fails as it must: $$run at $$period ns: $$(grep -h -m1 -e ERROR -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log)"; fi; \
	done; done; \
	if [ -n "$$passing" ]; then echo "MENDS BEFORE TEST FAILED:$$passing"; exit 1; fi; \
	echo "MENDS BEFORE TEST PASSED: every new run fails on the unmended RTL"

# At 1.0 GHz release 2.2 was not seen to refuse in the search runs' cases,
# so the runs are required to fail at 0.9 GHz only.
search-bench-before: mends-source
	@$(call mends_build,release_2_2)
	@passing=; period=$(SEARCH_PERIOD); for run in $(SEARCH_RUNS); do \
	    $(call mends_run,release_2_2); \
	    if [ $$passed = 1 ]; then echo "PASSED on release 2.2's RTL: $$run at $$period ns"; passing="$$passing $$run"; \
	    else echo "fails as it must: $$run at $$period ns: $$(grep -h -m1 -e ERROR -e 'BENCH FAIL' $$log)"; fi; \
	done; \
	if [ -n "$$passing" ]; then echo "SEARCH BEFORE TEST FAILED:$$passing"; exit 1; fi; \
	echo "SEARCH BEFORE TEST PASSED: each search run fails on release 2.2's RTL"

# ------------------------------------------------------------------------------
# Deskew's drain
# ------------------------------------------------------------------------------

# Sign-off's mutant draw on release 2.2's gated copy left deskew's drain end
# inverted (mutant 28) alive in the twelve runs that it draws on. The relock
# and search runs must catch it: at each core period the edited copy must
# fail at least one of the two.
MENDS_DRAIN_EDIT = s/end else if (drained) begin/end else if (!drained) begin/
MENDS_DRAIN_RUNS = relock search

.PHONY: mends-drain-test

mends-drain-test: mends-source
	@rm -rf $(MENDS_DIR)/drain && mkdir -p $(MENDS_DIR)/drain
	@cp -r $(MENDS_DIR)/after/rtl $(MENDS_DIR)/after/tb $(MENDS_DIR)/drain/
	@sed -i '$(MENDS_DRAIN_EDIT)' $(MENDS_DIR)/drain/rtl/deskew.sv
	@[ $$(diff $(MENDS_DIR)/after/rtl/deskew.sv $(MENDS_DIR)/drain/rtl/deskew.sv | grep -c '^>') -eq 1 ] \
	    || { echo "MENDS DRAIN TEST FAILED: the edit did not apply once"; exit 1; }
	@$(call mends_build,drain)
	@passing=; for period in $(MENDS_PERIODS); do caught=; \
	    for run in $(MENDS_DRAIN_RUNS); do \
	        $(call mends_run,drain); \
	        if [ $$passed = 1 ]; then echo "passes with the drain end inverted: $$run at $$period ns"; \
	        else caught=1; echo "fails: $$run at $$period ns: $$(grep -h -m1 -e ERROR -e 'BENCH FAIL' $$log)"; fi; \
	    done; \
	    [ -n "$$caught" ] || passing="$$passing $$period"; \
	done; \
	if [ -n "$$passing" ]; then echo "MENDS DRAIN TEST FAILED: no run fails at$$passing ns"; exit 1; fi; \
	echo "MENDS DRAIN TEST PASSED: at each core period a run fails with deskew's drain end inverted"

# ------------------------------------------------------------------------------
# Refusal rate
# ------------------------------------------------------------------------------

# Two lanes 4 to 7 lane cycles behind the other two, all four in one phase,
# must be refused about once a marker period. At 0.9 GHz the drain after a
# refusal takes about a marker period, and at some phases the next group
# passes during it, on release 2.2's RTL and on the gated copy alike. The
# target fails while any run fails, and is outside CI.
REFUSAL_COPIES = after release_2_2

.PHONY: refusal-rate

refusal-rate: mends-source
	@for copy in $(REFUSAL_COPIES); do $(call mends_build,$$copy) || exit 1; done
	@failed=; run=refusal_rate; for copy in $(REFUSAL_COPIES); do for period in $(MENDS_PERIODS); do \
	    $(call mends_run,$$copy); \
	    echo "$$copy at $$period ns:" $$(sed -n -E 's/^skew of ([0-9]) lane cycles, lanes 2 and 3 late, phase ([0-9.]+) ns: ([0-9]+) refusals.*/\1@\2:\3/p' $$log); \
	    [ $$passed = 1 ] || failed="$$failed $$copy/$$period"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "REFUSAL RATE FAILED:$$failed"; exit 1; fi; \
	echo "REFUSAL RATE PASSED"
