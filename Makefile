# =============================================================================
# Makefile : build, test and sign-off targets for vendace_mrl
# =============================================================================

SHELL      := /bin/bash
BUILD      := build
DESIGN     := vendace_mrl
SIGNOFF    := signoff/$(DESIGN).toml
NUM_CORES  ?= 4
export TMPDIR ?= /tmp

.PHONY: all ci ci-function ci-flow ci-grade ci-low-power check-lock gray bench model synth place route final views signoff signoff-extras signoff-early own-checks clean

all: final

include mk/bench.mk
include mk/model.mk
include mk/flow.mk
include mk/checks.mk
include mk/counter_clear.mk
include mk/picture.mk
include mk/register_equiv.mk
include mk/port_table.mk
include mk/grade.mk
include mk/low_power.mk
include mk/mends.mk
include mk/frame.mk
include mk/ir_estimate.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The function checks of every release and the flow run side by side. The
# 1.0 GHz grade adds its lock, design, bench and constraint checks, and the
# abstract comparison is seen to fail on moved pins. Release 2.1 adds its
# lock, design, bench, coverage and mutants, its synthesis and early checks,
# and the stage budget check on an over-budget log. The patched copies are
# made first, once.
ci: gray
	$(MAKE) --no-print-directory low-power-source
	$(MAKE) -j4 ci-function ci-flow counter-clear-function ci-grade ci-low-power ci-mends

ci-low-power: stage-times-test
	$(MAKE) --no-print-directory low-power-function
	$(MAKE) --no-print-directory low-power-early

ci-mends:
	$(MAKE) --no-print-directory mends-bench-before
	$(MAKE) --no-print-directory search-bench-before
	$(MAKE) --no-print-directory mends-bench
	$(MAKE) --no-print-directory mends-drain-test

ci-grade: lef-compare-test
	$(MAKE) --no-print-directory grade-function
	$(MAKE) --no-print-directory grade-early

ci-function:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/function

ci-flow: ci-place
	signoff run $(SIGNOFF) --early $(PLACED_ODB) -j 4 --out $(BUILD)/signoff/early
	$(MAKE) check-floorplan
	$(MAKE) check-flow-test

gray:
	tests/run_gray_pointer_test.sh

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Release 1.1 is rebuilt and signed off as released: its flow and closing
# ECO, then its sign-off run, which writes runs/signoff.csv, beside its views
# and own checks. Release 1.2, the counter clear ECO on release 1.1's final
# database, is this target at commit 16cb3b6. The target fails if anything
# failed.
signoff:
	@mkdir -p $(BUILD)/logs; failed=; \
	stage() { echo "$$(date -u '+%F %T') $$*" | tee -a $(BUILD)/logs/stages.txt; }; \
	stage "make signoff started"; \
	if ! $(MAKE) --no-print-directory eco; then stage "failed: eco"; exit 1; fi; \
	stage "release 1.1 database final"; \
	signoff run $(SIGNOFF) -D variant=eco --record > $(BUILD)/logs/signoff_release_1_1.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-extras > $(BUILD)/logs/signoff_extras_release_1_1.log 2>&1 \
	    || failed="$$failed extras-release-1.1"; \
	stage "release 1.1 views and own checks ended"; \
	wait $$base || failed="$$failed signoff-release-1.1"; \
	stage "release 1.1 sign-off run ended: $$(tail -n 1 $(BUILD)/logs/signoff_release_1_1.log)"; \
	if [ -n "$$failed" ]; then stage "SIGNOFF TARGET FAILED:$$failed"; exit 1; fi; \
	stage "SIGNOFF TARGET PASSED"

# Views and own checks of release 1.1, and the check that the flow's final
# extraction equals sign-off's but for its date line. It leaves the stage
# stamps alone, since the sign-off run reads beside it.
signoff-extras:
	$(MAKE) --no-print-directory -j2 views-only & views=$$!; \
	$(MAKE) own-checks RESULTS=$(ECO_RESULTS) CHECK_SPEF=$(ECO_RESULTS)/6_final.spef; own=$$?; \
	wait $$views; built=$$?; \
	cmp <(sed 3d $(ECO_RESULTS)/6_final.spef) <(sed 3d $(VIEW_EXTRACTION)/parasitics/SS.spef); same=$$?; \
	[ $$own -eq 0 ] && [ $$built -eq 0 ] && [ $$same -eq 0 ]

clean:
	rm -rf $(BUILD)/*
