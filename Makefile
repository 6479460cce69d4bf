# =============================================================================
# Makefile : build, test and sign-off targets for vendace_mrl
# =============================================================================

SHELL      := /bin/bash
BUILD      := build
DESIGN     := vendace_mrl
SIGNOFF    := signoff/$(DESIGN).toml
NUM_CORES  ?= 4
export TMPDIR ?= /tmp

.PHONY: all ci ci-function ci-flow check-lock gray bench model synth place route final views signoff signoff-extras signoff-early own-checks clean

all: final

include mk/bench.mk
include mk/model.mk
include mk/flow.mk
include mk/checks.mk
include mk/counter_clear.mk
include mk/picture.mk
include mk/register_equiv.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The function checks of both releases and the flow run side by side.
ci: gray
	$(MAKE) -j3 ci-function ci-flow counter-clear-function

ci-function:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/function

ci-flow: ci-place
	signoff run $(SIGNOFF) --early $(PLACED_ODB) -j 4 --out $(BUILD)/signoff/early
	$(MAKE) check-floorplan

gray:
	tests/run_gray_pointer_test.sh

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Release 1.1 is rebuilt and signed off as released, and release 1.2 is the
# counter clear ECO on its final database. The patched copy's synthesis and
# function checks run beside the base flow. Once release 1.1 is final, its
# sign-off run, views and own checks run beside the ECO, and release 1.2's
# follow the ECO. The two sign-off runs write runs/signoff.csv one after the
# other. The target fails if anything failed.
signoff:
	@mkdir -p $(BUILD)/logs; failed=; \
	$(MAKE) --no-print-directory counter-clear-early > $(BUILD)/logs/counter_clear_early.log 2>&1 & early=$$!; \
	if ! $(MAKE) --no-print-directory eco; then wait $$early; echo "SIGNOFF TARGET FAILED: eco"; exit 1; fi; \
	signoff run $(SIGNOFF) -D variant=eco --record > $(BUILD)/logs/signoff_release_1_1.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-extras > $(BUILD)/logs/signoff_extras_release_1_1.log 2>&1 & extras=$$!; \
	$(MAKE) --no-print-directory counter-clear-eco || failed="$$failed counter-clear-eco"; \
	wait $$early || failed="$$failed counter-clear-early"; \
	wait $$base || failed="$$failed signoff-release-1.1"; \
	if [ -z "$$failed" ]; then \
	    signoff run $(CC_SIGNOFF) --record > $(BUILD)/logs/signoff_release_1_2.log 2>&1 & eco=$$!; \
	    $(MAKE) --no-print-directory counter-clear-extras > $(BUILD)/logs/signoff_extras_release_1_2.log 2>&1 \
	        || failed="$$failed extras-release-1.2"; \
	    wait $$eco || failed="$$failed signoff-release-1.2"; \
	fi; \
	wait $$extras || failed="$$failed extras-release-1.1"; \
	tail -n 1 $(BUILD)/logs/signoff_release_1_1.log $(BUILD)/logs/signoff_release_1_2.log 2>/dev/null; \
	if [ -n "$$failed" ]; then echo "SIGNOFF TARGET FAILED:$$failed"; exit 1; fi; \
	echo "SIGNOFF TARGET PASSED"

# Views and own checks of release 1.1, and the check that the ECO's repairs
# read sign-off's extraction: the flow's own differs from it only in its date.
signoff-extras:
	$(MAKE) --no-print-directory views & views=$$!; \
	$(MAKE) own-checks RESULTS=$(ECO_RESULTS) CHECK_SPEF=$(ECO_RESULTS)/6_final.spef; own=$$?; \
	wait $$views; built=$$?; \
	cmp <(sed 3d $(ECO_RESULTS)/6_final.spef) <(sed 3d $(VIEW_EXTRACTION)/parasitics/SS.spef); same=$$?; \
	[ $$own -eq 0 ] && [ $$built -eq 0 ] && [ $$same -eq 0 ]

clean:
	rm -rf $(BUILD)/*
