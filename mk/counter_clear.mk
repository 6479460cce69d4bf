# ==============================================================================
# counter_clear.mk : release 1.2, counter clear by ECO on release 1.1
# ==============================================================================

# Release 1.1 stays buildable as it is. The change to its RTL, bench, model
# and cases is a patch, applied here to a copy, and the copy is synthesized
# in a flow variant of its own. The ECO script edits release 1.1's final
# database to match that netlist.
CC_VARIANT = counter_clear
CC_DIR     = $(PROJECT_ROOT)/build/$(CC_VARIANT)
CC_SOURCE  = build/$(CC_VARIANT)/source
CC_PATCH   = $(PROJECT_ROOT)/eco/$(CC_VARIANT)/$(CC_VARIANT).patch
CC_COPIED  = rtl tb model tests/cases design.json
CC_RESULTS = $(WORK_HOME)/results/asap7/vendace_mrl/$(CC_VARIANT)
CC_LOGS    = $(WORK_HOME)/logs/asap7/vendace_mrl/$(CC_VARIANT)
CC_SIGNOFF = signoff/vendace_mrl_$(CC_VARIANT).toml

# Copies are made in a folder named after this make's process, so that the
# parallel CI targets that each ask for a copy never share a scratch folder.
SOURCE_TAG := $(shell echo $$PPID)

.PHONY: counter-clear-source counter-clear-synth counter-clear-cases-check counter-clear-function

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
# Patched synthesis
# ------------------------------------------------------------------------------

# The stamp hashes the patch and the patched files, so a changed patch is
# synthesized again.
CC_SYNTH_INPUTS = $(CC_PATCH) $(CC_DIR)/source/rtl/*.sv $(PROJECT_ROOT)/flow/clock_gate.v \
                  $(PROJECT_ROOT)/flow/synth.tcl $(PROJECT_ROOT)/constraints/vendace_mrl_func.sdc

$(eval $(call content_stamp,$(CC_VARIANT)_synth,,$(SYNTH_SECTIONS),$(CC_SYNTH_INPUTS)))
$(STAMP_DIR)/$(CC_VARIANT)_synth.hash: counter-clear-source

counter-clear-synth: $(STAMP_DIR)/$(CC_VARIANT)_synth.done

$(STAMP_DIR)/$(CC_VARIANT)_synth.done: $(STAMP_DIR)/$(CC_VARIANT)_synth.hash
	rm -f $(CC_RESULTS)/clock_period.txt
	$(ORFS) FLOW_VARIANT=$(CC_VARIANT) RTL_DIR=$(CC_DIR)/source/rtl do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# ------------------------------------------------------------------------------
# Function checks of the patched copy
# ------------------------------------------------------------------------------

counter-clear-function: counter-clear-source
	signoff run $(CC_SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 --out $(PROJECT_ROOT)/build/signoff/$(CC_VARIANT)_function

# ------------------------------------------------------------------------------
# ECO on release 1.1's final database
# ------------------------------------------------------------------------------

# The edit adds the clear gates, and each mode is then repaired in a session
# of its own. The repairs read release 1.1's final extraction, which equals
# sign-off's extraction of that database but for its date line (compared in
# the signoff target), and the slack before the ECO is release 1.1's own.
# The router is the closing ECO's. Nets that its check still marks away
# from the checker's tile edges are routed once more, and the stage stops
# if any marker remains.
CC_ECO_DIR     = $(PROJECT_ROOT)/eco/$(CC_VARIANT)
CC_SCRIPTS     = $(addprefix $(CC_ECO_DIR)/, eco_edit.tcl eco_fill.tcl eco_repair.tcl eco_check.tcl \
                 eco_reference.tcl) \
                 $(addprefix $(PROJECT_ROOT)/flow/, eco_load.tcl eco_constraints.tcl eco_timing.tcl \
                 eco_route.tcl)
CC_SPEF        = $(ECO_RESULTS)/6_final.spef
CC_RUN         = $(ORFS) FLOW_VARIANT=$(CC_VARIANT) OPENROAD_ARGS="-no_init -threads $(ECO_THREADS)" \
                 ECO_LIBRARY_DIR=$(ECO_LIBRARIES) ECO_FLOW_DIR=$(PROJECT_ROOT)/flow \
                 ECO_START_CELLS=6_cc_start_cells.txt

# Worst slack of each mode at each corner, one corner a session: $(1) names
# the stage, $(2) the database and $(3) the SPEF.
cc_timing = pids=; \
	for mode in func shift; do for corner in slow fast; do \
	    $(CC_RUN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_timing.tcl OPENROAD_ARGS="-no_init -threads 1" \
	        RUN_LOG_NAME_STEM=6_cc_$(1)_$${mode}_$${corner} ECO_STAGE=$(1) ECO_MODE=$$mode \
	        ECO_CORNERS=$$corner ECO_SDC=$(PROJECT_ROOT)/constraints/vendace_mrl_$$mode.sdc \
	        ECO_DATABASE=$(2) ECO_SPEF_SLOW=$(3) ECO_SPEF_FAST=$(3) >/dev/null & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || exit 1; done; \
	grep -h '^ECO $(1)' $(CC_LOGS)/6_cc_$(1)_*.log

cc_repair = $(CC_RUN) run RUN_SCRIPT=$(CC_ECO_DIR)/eco_repair.tcl RUN_LOG_NAME_STEM=6_cc_$(1) \
	ECO_MODE=$(1) ECO_SDC=$(PROJECT_ROOT)/constraints/vendace_mrl_$(1).sdc "ECO_CORNERS=slow fast" \
	ECO_DATABASE=$(CC_RESULTS)/$(2) ECO_OUTPUT=$(3) \
	ECO_SPEF_SLOW=$(CC_SPEF) ECO_SPEF_FAST=$(CC_SPEF) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

.PHONY: counter-clear-eco
counter-clear-eco: $(STAMP_DIR)/$(CC_VARIANT).done

$(eval $(call content_stamp,$(CC_VARIANT),eco,,$(CC_SCRIPTS) $(ECO_SDCS)))

$(STAMP_DIR)/$(CC_VARIANT).done: $(STAMP_DIR)/$(CC_VARIANT).hash $(STAMP_DIR)/eco.done
	mkdir -p $(CC_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(CC_RESULTS)/6_cc_start.odb
	grep -h '^ECO after' $(ECO_LOGS)/6_eco_after_*.log | sed 's/^ECO after /ECO before/'
	$(CC_RUN) run RUN_SCRIPT=$(CC_ECO_DIR)/eco_edit.tcl RUN_LOG_NAME_STEM=6_cc_edit \
	    ECO_DATABASE=$(CC_RESULTS)/6_cc_start.odb ECO_OUTPUT=6_cc_edit.odb
	$(call cc_repair,shift,6_cc_edit.odb,6_cc_shift.odb)
	$(call cc_repair,func,6_cc_shift.odb,6_cc_repaired.odb)
	$(CC_RUN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_cc_route \
	    ECO_ORIGINAL=6_cc_start.odb ECO_REPAIRED=6_cc_repaired.odb ECO_OUTPUT=6_cc_routed.odb \
	    ECO_NETS=6_cc_nets.txt
	$(CC_RUN) run RUN_SCRIPT=$(CC_ECO_DIR)/eco_check.tcl RUN_LOG_NAME_STEM=6_cc_check \
	    ECO_DATABASE=6_cc_routed.odb ECO_NETS=6_cc_nets.txt ECO_MARKED=6_cc_marked.txt
	if [ -s $(CC_RESULTS)/6_cc_marked.txt ]; then \
	    $(CC_RUN) run RUN_SCRIPT=$(CC_ECO_DIR)/eco_reference.tcl RUN_LOG_NAME_STEM=6_cc_reference \
	        ECO_DATABASE=6_cc_routed.odb ECO_MARKED=6_cc_marked.txt ECO_OUTPUT=6_cc_reference.odb && \
	    $(CC_RUN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_cc_reroute \
	        ECO_ORIGINAL=6_cc_reference.odb ECO_REPAIRED=6_cc_routed.odb ECO_OUTPUT=6_1_fill.odb \
	        ECO_NETS=6_cc_nets_marked.txt; \
	else \
	    cp $(CC_RESULTS)/6_cc_routed.odb $(CC_RESULTS)/6_1_fill.odb && : > $(CC_RESULTS)/6_cc_nets_marked.txt; \
	fi
	$(CC_RUN) run RUN_SCRIPT=$(CC_ECO_DIR)/eco_check.tcl RUN_LOG_NAME_STEM=6_cc_check_final \
	    ECO_DATABASE=6_1_fill.odb ECO_NETS=6_cc_nets.txt,6_cc_nets_marked.txt \
	    ECO_MARKED=6_cc_marked_final.txt ECO_FINAL=1
	cp $(CC_RESULTS)/6_cc_repaired.sdc $(CC_RESULTS)/6_1_fill.sdc
	$(CC_RUN) do-6_report
	$(call cc_timing,after,$(CC_RESULTS)/6_final.odb,$(CC_RESULTS)/6_final.spef)
	$(CC_RUN) do-gds
	touch $@

# ------------------------------------------------------------------------------
# Beside the base flow, and after the ECO
# ------------------------------------------------------------------------------

.PHONY: counter-clear-early counter-clear-extras

# Exit status 1 when the patched synthesis failed, 2 when only a function
# check failed.
counter-clear-early:
	$(MAKE) --no-print-directory counter-clear-synth || exit 1; \
	$(MAKE) --no-print-directory counter-clear-cases-check; cases=$$?; \
	$(MAKE) --no-print-directory counter-clear-function; function=$$?; \
	[ $$cases -eq 0 ] && [ $$function -eq 0 ] || exit 2

# Release 1.2's views come from sign-off's extraction of the ECO's database,
# and its own checks read the ECO's final extraction. Sign-off's equivalence
# check leaves the CRC state's next states undecided between the patched
# synthesis and the ECO's netlist, so those are proved here by BDD.
CC_VIEW_ARGS = VIEWS_DIR=$(PROJECT_ROOT)/build/views_$(CC_VARIANT) VIEW_RESULTS=$(CC_RESULTS) \
               VIEW_EXTRACTION=$(PROJECT_ROOT)/build/signoff/views_$(CC_VARIANT)_extraction \
               VIEW_SIGNOFF=$(CC_SIGNOFF)

counter-clear-extras:
	$(MAKE) --no-print-directory -j2 views-only $(CC_VIEW_ARGS) & views=$$!; \
	$(MAKE) own-checks RESULTS=$(CC_RESULTS) CHECK_SPEF=$(CC_RESULTS)/6_final.spef \
	    REPORT_DIR=$(PROJECT_ROOT)/build/reports_$(CC_VARIANT); own=$$?; \
	$(MAKE) --no-print-directory register-equiv EQUIV_GOLD=$(CC_RESULTS)/1_2_yosys.v \
	    EQUIV_GATE=$(CC_RESULTS)/6_final.v EQUIV_REGISTERS='u_frame_check.crc_state[*]' \
	    REPORT_DIR=$(PROJECT_ROOT)/build/reports_$(CC_VARIANT); proved=$$?; \
	wait $$views; built=$$?; \
	[ $$own -eq 0 ] && [ $$proved -eq 0 ] && [ $$built -eq 0 ]
