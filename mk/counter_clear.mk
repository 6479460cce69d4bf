# ==============================================================================
# counter_clear.mk : release 1.2's patched copy, the base of release 2.3's
# ==============================================================================

# Release 1.1 stays buildable as it is. Release 1.2's change to its RTL,
# bench, model and cases is a patch, applied here to a copy, on which the
# gated copy of releases 2.1 to 2.3 is built. Release 1.2 itself, that copy's synthesis and the
# metal ECO on release 1.1's final database (eco/counter_clear/eco_*.tcl), is
# rebuilt by 'make signoff' at commit 16cb3b6; releases 2.2 and 2.3 do not
# need the ECO, so it is no longer part of the build.
CC_VARIANT = counter_clear
CC_DIR     = $(PROJECT_ROOT)/build/$(CC_VARIANT)
CC_SOURCE  = build/$(CC_VARIANT)/source
CC_PATCH   = $(PROJECT_ROOT)/eco/$(CC_VARIANT)/$(CC_VARIANT).patch
CC_COPIED  = rtl tb model tests/cases design.json
CC_SIGNOFF = signoff/vendace_mrl_$(CC_VARIANT).toml

# Copies are made in a folder named after this make's process, so that the
# parallel CI targets that each ask for a copy never share a scratch folder.
SOURCE_TAG := $(shell echo $$PPID)

.PHONY: counter-clear-source counter-clear-cases-check counter-clear-function

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# Sign-off runs every bench from the project's root, so the copy's
# design.json and the bench's case paths are made to name the copy. The copy
# is replaced only when its content changes.
counter-clear-source:
	@rm -rf $(CC_DIR)/source.new.$(SOURCE_TAG) && mkdir -p $(CC_DIR)/source.new.$(SOURCE_TAG)
	@cd $(PROJECT_ROOT) && cp -r --parents $(CC_COPIED) $(CC_DIR)/source.new.$(SOURCE_TAG)/
	@patch -p1 --quiet --no-backup-if-mismatch -d $(CC_DIR)/source.new.$(SOURCE_TAG) < $(CC_PATCH)
	@sed -i 's|"tests/cases/|"$(CC_SOURCE)/tests/cases/|g' $(CC_DIR)/source.new.$(SOURCE_TAG)/tb/*.sv
	@python3 $(PROJECT_ROOT)/eco/$(CC_VARIANT)/relocate.py $(CC_DIR)/source.new.$(SOURCE_TAG)/design.json $(CC_SOURCE)
	@if diff -r -q $(CC_DIR)/source.new.$(SOURCE_TAG) $(CC_DIR)/source > /dev/null 2>&1; then \
	    rm -rf $(CC_DIR)/source.new.$(SOURCE_TAG); \
	else \
	    rm -rf $(CC_DIR)/source && mv $(CC_DIR)/source.new.$(SOURCE_TAG) $(CC_DIR)/source && echo "patched copy in $(CC_SOURCE)"; \
	fi

counter-clear-cases-check: counter-clear-source
	cd $(PROJECT_ROOT) && python3 $(CC_SOURCE)/model/vendace_mrl.py --self-test --verify $(CC_SOURCE)/tests/cases

# ------------------------------------------------------------------------------
# Function checks of the patched copy
# ------------------------------------------------------------------------------

counter-clear-function: counter-clear-source
	signoff run $(CC_SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out $(PROJECT_ROOT)/build/signoff/$(CC_VARIANT)_function
