# =============================================================================
# Makefile : build, test and sign-off targets for vendace_mrl
# =============================================================================

SHELL      := /bin/bash
BUILD      := build
DESIGN     := vendace_mrl
SIGNOFF    := signoff/$(DESIGN).toml
NUM_CORES  ?= 4
export TMPDIR ?= /tmp

.PHONY: all ci ci-function ci-flow check-lock gray bench model synth place route final views signoff signoff-early own-checks clean

all: final

include mk/bench.mk
include mk/model.mk
include mk/flow.mk
include mk/checks.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The function checks and the flow run side by side.
ci: gray
	$(MAKE) -j2 ci-function ci-flow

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

# The sign-off run reads the closing ECO's result and writes its figures to
# runs/signoff.csv. The hand-off views and the project's own checks run
# beside it: the views from sign-off's extraction of the same database, the
# own checks on the ECO's own final extraction (the same rules and database
# as sign-off's). Sign-off reads no view, so none waits for another. The
# target fails if any of the three failed.
signoff: eco
	$(MAKE) --no-print-directory views & views=$$!; \
	signoff run $(SIGNOFF) -D variant=eco --record & pid=$$!; \
	$(MAKE) own-checks RESULTS=$(ECO_RESULTS) CHECK_SPEF=$(ECO_RESULTS)/6_final.spef; own=$$?; \
	wait $$pid; status=$$?; wait $$views; built=$$?; \
	[ $$status -eq 0 ] || exit $$status; [ $$own -eq 0 ] || exit $$own; exit $$built

clean:
	rm -rf $(BUILD)/*
