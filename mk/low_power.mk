# ==============================================================================
# low_power.mk : release 2.3, the grade with gated SRAM clocks
# ==============================================================================

# Release 2.3 is release 2.0's function with each SRAM clock pin behind its
# own clock gate, with the RTL mends and deskew's search mend. Its sources
# are release 1.2's patched copy with three patches of their own on top,
# synthesized and laid out in a flow variant of its own with its own SRAM
# clock hooks, so releases 1.1, 1.2 and 2.0 keep their inputs. 'make
# low-power' takes it from an empty build folder to the signed-off database,
# its views and own checks. Release 2.1, the same flow without the mends, is
# 'make low-power' at commit 63daba1, and release 2.2, without the search
# mend, is 'make low-power' at commit 52059cd.
LP             = low_power
LP_DIR         = $(PROJECT_ROOT)/build/$(LP)
LP_SOURCE      = build/$(LP)/source
LP_PATCH       = $(PROJECT_ROOT)/patches/$(LP).patch
LP_MENDS       = $(PROJECT_ROOT)/patches/mends_rtl.patch
LP_SEARCH      = $(PROJECT_ROOT)/patches/deskew_search.patch
LP_MENDS_BENCH = $(PROJECT_ROOT)/patches/mends_bench.patch
LP_MENDS_RUNS  = refresh_lowered refresh_disable reset_overlap read_in_flight relock search \
                 search_random
LP_CONFIG      = $(PROJECT_ROOT)/flow/config_1ghz_$(LP).mk
LP_LIMITS      = $(PROJECT_ROOT)/signoff/vendace_mrl_1ghz_$(LP).limits.toml
LP_SIGNOFF     = signoff/vendace_mrl_1ghz_$(LP).toml
LP_SDC         = $(LP_DIR)/constraints/vendace_mrl_1ghz_$(LP)_func.sdc
LP_SHIFT       = $(PROJECT_ROOT)/constraints/vendace_mrl_shift.sdc
LP_DESIGN      = $(LP_DIR)/design.json
LP_RESULTS     = $(WORK_HOME)/results/asap7/vendace_mrl/$(LP)
LP_LOGS        = $(WORK_HOME)/logs/asap7/vendace_mrl/$(LP)
LP_ECO         = $(WORK_HOME)/results/asap7/vendace_mrl/$(LP)_eco
LP_ECO_LOGS    = $(WORK_HOME)/logs/asap7/vendace_mrl/$(LP)_eco
LP_STAGES      = $(LP_DIR)/logs/stages.txt

LP_ORFS = $(MAKE) -j1 --no-print-directory -C $(WORK_HOME) -f $(FLOW_HOME)/Makefile \
          DESIGN_CONFIG=$(LP_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_HOME=$(FLOW_HOME) \
          FLOW_VARIANT=$(LP)

.PHONY: low-power low-power-source low-power-constraints-check low-power-synth low-power-floorplan \
        low-power-place low-power-cts low-power-route low-power-final low-power-eco low-power-function \
        low-power-early low-power-extras low-power-gate-check low-power-gate-check-test \
        low-power-assertion-test low-power-assertion-case low-power-activity stage-times-test gate-lockstep macro-pin-timing \
        eco-check-test

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The gated copy is release 1.2's patched RTL with patches/low_power.patch,
# the RTL mends (patches/mends_rtl.patch) and deskew's search mend
# (patches/deskew_search.patch) on top. Its testbench is release 1.2's copy
# with the mends' runs (patches/mends_bench.patch), since the testbench
# files are locked; the model and cases stay those of release 1.2's copy. The design description names the gated RTL, the testbench copy
# and core_clk at the grade's period, and keeps the twelve runs of release
# 1.2's copy, since sign-off takes at most twelve; the mends' runs are 'make
# mends-bench'. The functional constraints come from the low-power limits.
# Each file is replaced only when its content changes.
low-power-source: counter-clear-source
	@rm -rf $(LP_DIR)/source.new.$(SOURCE_TAG) && mkdir -p $(LP_DIR)/source.new.$(SOURCE_TAG) $(LP_DIR)/constraints
	@cp -r $(CC_DIR)/source/rtl $(CC_DIR)/source/tb $(LP_DIR)/source.new.$(SOURCE_TAG)/
	@for change in $(LP_PATCH) $(LP_MENDS) $(LP_SEARCH) $(LP_MENDS_BENCH); do \
	    patch -p1 --quiet --no-backup-if-mismatch -d $(LP_DIR)/source.new.$(SOURCE_TAG) < $$change || exit 1; \
	done
	@if diff -r -q $(LP_DIR)/source.new.$(SOURCE_TAG) $(LP_DIR)/source > /dev/null 2>&1; then \
	    rm -rf $(LP_DIR)/source.new.$(SOURCE_TAG); \
	else \
	    rm -rf $(LP_DIR)/source && mv $(LP_DIR)/source.new.$(SOURCE_TAG) $(LP_DIR)/source && echo "gated copy in $(LP_SOURCE)"; \
	fi
	@sed -e 's|"$(CC_SOURCE)/rtl/|"$(LP_SOURCE)/rtl/|' -e 's|"$(CC_SOURCE)/tb/|"$(LP_SOURCE)/tb/|' \
	    $(CC_DIR)/source/design.json > $(LP_DESIGN).rtl
	@python3 $(PROJECT_ROOT)/scripts/grade_design.py $(LP_DESIGN).rtl $(LP_LIMITS) $(LP_DESIGN).new
	@rm $(LP_DESIGN).rtl
	@if cmp -s $(LP_DESIGN).new $(LP_DESIGN); then rm $(LP_DESIGN).new; else mv $(LP_DESIGN).new $(LP_DESIGN); fi
	@cd $(PROJECT_ROOT) && python3 scripts/grade_constraints.py constraints/vendace_mrl_func.sdc \
	    $(LP_LIMITS) $(LP_SDC).new > /dev/null
	@if cmp -s $(LP_SDC).new $(LP_SDC); then rm $(LP_SDC).new; else mv $(LP_SDC).new $(LP_SDC); fi

low-power-constraints-check: low-power-source
	cd $(PROJECT_ROOT) && python3 scripts/grade_constraints.py --check constraints/vendace_mrl_func.sdc \
	    $(LP_LIMITS) $(LP_SDC)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage's stamp hashes its inputs' contents, the stamp of the stage
# before it and its sections of the three configuration files.
lp_sections = awk 'ruler && /^\# [A-Z]/ { keep = ($$$$0 ~ /^\# ($(1))$$$$/) } { ruler = /^\# -+$$$$/ } keep' \
              $(CONFIG) $(GRADE_CONFIG) $(LP_CONFIG)

define lp_stamp
$(STAMP_DIR)/$(LP)_$(1).hash: FORCE $(if $(2),$(STAMP_DIR)/$(LP)_$(2).hash)
	@mkdir -p $(STAMP_DIR)
	@{ $(if $(2),cat $(STAMP_DIR)/$(LP)_$(2).hash;) \
	   $(call lp_sections,$(3)); \
	   for file in $(4); do echo "$$$${file#$(PROJECT_ROOT)/}"; sha256sum < "$$$$file"; done; } \
	   | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LP_SYNTH_INPUTS     = $(CC_PATCH) $(LP_PATCH) $(LP_MENDS) $(LP_SEARCH) $(LP_DIR)/source/rtl/*.sv $(PROJECT_ROOT)/flow/clock_gate.v \
                      $(PROJECT_ROOT)/flow/synth.tcl $(LP_SDC)
LP_FLOORPLAN_INPUTS = $(GRADE_FLOORPLAN_INPUTS)
LP_PLACE_INPUTS     = $(GRADE_PLACE_INPUTS)
LP_CTS_INPUTS       = $(addprefix $(PROJECT_ROOT)/flow/, pre_cts_low_power.tcl post_cts_low_power.tcl \
                      scan_reorder.tcl)
LP_ROUTE_INPUTS     = $(ROUTE_INPUTS)
LP_FINAL_INPUTS     = $(FINAL_INPUTS)

$(eval $(call lp_stamp,synth,,$(SYNTH_SECTIONS),$(LP_SYNTH_INPUTS)))
$(eval $(call lp_stamp,floorplan,synth,$(FLOORPLAN_SECTIONS),$(LP_FLOORPLAN_INPUTS)))
$(eval $(call lp_stamp,place,floorplan,$(PLACE_SECTIONS),$(LP_PLACE_INPUTS)))
$(eval $(call lp_stamp,cts,place,$(CTS_SECTIONS),$(LP_CTS_INPUTS)))
$(eval $(call lp_stamp,route,cts,$(ROUTE_SECTIONS),$(LP_ROUTE_INPUTS)))
$(eval $(call lp_stamp,final,route,$(FINAL_SECTIONS),$(LP_FINAL_INPUTS)))

$(STAMP_DIR)/$(LP)_synth.hash: low-power-source

# Each stage appends its end to the stage log.
lp_stage = mkdir -p $(LP_DIR)/logs && echo "$$(date -u '+%F %T') $(1)" >> $(LP_STAGES)

low-power-synth:     $(STAMP_DIR)/$(LP)_synth.done
low-power-floorplan: $(STAMP_DIR)/$(LP)_floorplan.done
low-power-place:     $(STAMP_DIR)/$(LP)_place.done
low-power-cts:       $(STAMP_DIR)/$(LP)_cts.done
low-power-route:     $(STAMP_DIR)/$(LP)_route.done
low-power-final:     $(STAMP_DIR)/$(LP)_final.done

$(STAMP_DIR)/$(LP)_synth.done: $(STAMP_DIR)/$(LP)_synth.hash
	rm -f $(LP_RESULTS)/clock_period.txt
	$(LP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@$(call lp_stage,synthesis)
	touch $@

$(STAMP_DIR)/$(LP)_floorplan.done: $(STAMP_DIR)/$(LP)_floorplan.hash $(STAMP_DIR)/$(LP)_synth.done
	$(LP_ORFS) do-floorplan
	@$(call lp_stage,floorplan)
	touch $@

$(STAMP_DIR)/$(LP)_place.done: $(STAMP_DIR)/$(LP)_place.hash $(STAMP_DIR)/$(LP)_floorplan.done
	$(LP_ORFS) do-place
	@$(call lp_stage,placement)
	touch $@

# The clock tree stage ends with the gate check on its database.
$(STAMP_DIR)/$(LP)_cts.done: $(STAMP_DIR)/$(LP)_cts.hash $(STAMP_DIR)/$(LP)_place.done
	$(LP_ORFS) do-cts
	$(MAKE) --no-print-directory low-power-gate-check GATE_CHECK_ODB=$(LP_RESULTS)/4_cts.odb \
	    GATE_CHECK_LOG=$(LP_DIR)/logs/gate_check_cts.log
	@$(call lp_stage,clock tree)
	touch $@

$(STAMP_DIR)/$(LP)_route.done: $(STAMP_DIR)/$(LP)_route.hash $(STAMP_DIR)/$(LP)_cts.done
	$(LP_ORFS) do-route
	@$(call lp_stage,route)
	touch $@

$(STAMP_DIR)/$(LP)_final.done: $(STAMP_DIR)/$(LP)_final.hash $(STAMP_DIR)/$(LP)_route.done
	$(LP_ORFS) do-final do-gds
	@$(call lp_stage,final report and GDS)
	touch $@

# ------------------------------------------------------------------------------
# SRAM clock gate check
# ------------------------------------------------------------------------------

# Each of the 19 SRAM clock pins must be driven, through buffers alone, by a
# clock gate of its own whose clock comes from core_clk through buffers
# alone. The test runs the check on a database and expects it to fail
# (GATE_CHECK_BAD, such as release 2.0's clock tree database).
GATE_CHECK_ODB ?= $(LP_ECO)/6_final.odb
GATE_CHECK_LOG ?= $(PROJECT_ROOT)/build/reports_$(LP)/gate_check.log
GATE_CHECK_BAD ?= $(GRADE_RESULTS)/4_cts.odb

low-power-gate-check:
	@mkdir -p $(dir $(GATE_CHECK_LOG))
	cd $(PROJECT_ROOT) && GATE_CHECK_ODB=$(GATE_CHECK_ODB) openroad -no_init -threads 1 -exit \
	    scripts/sram_gate_check.tcl > $(GATE_CHECK_LOG) 2>&1; status=$$?; \
	    tail -n 3 $(GATE_CHECK_LOG); exit $$status

low-power-gate-check-test:
	@test -f $(GATE_CHECK_BAD) || { echo "no database at $(GATE_CHECK_BAD)"; exit 1; }
	@if $(MAKE) --no-print-directory low-power-gate-check GATE_CHECK_ODB=$(GATE_CHECK_BAD) \
	        GATE_CHECK_LOG=$(PROJECT_ROOT)/build/reports_$(LP)/gate_check_bad.log; then \
	    echo "GATE CHECK TEST FAILED: the check passed $(GATE_CHECK_BAD)"; exit 1; \
	fi; \
	echo "GATE CHECK TEST PASSED: the check failed $(GATE_CHECK_BAD)"

# ------------------------------------------------------------------------------
# Closing ECO on the routed database
# ------------------------------------------------------------------------------

# The block's closing ECO (flow/eco*.tcl) on release 2.3's final database.
# Its result is the low_power_eco variant, which sign-off reads.
LP_EXTRACTION = $(PROJECT_ROOT)/build/signoff/$(LP)_eco_extraction
LP_ECO_SDCS   = $(LP_SDC) $(LP_SHIFT)
LP_ECO_RUN    = $(MAKE) -j1 --no-print-directory -C $(WORK_HOME) -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(LP_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_HOME=$(FLOW_HOME) \
                FLOW_VARIANT=$(LP)_eco OPENROAD_ARGS="-no_init -threads $(ECO_THREADS)" \
                ECO_LIBRARY_DIR=$(ECO_LIBRARIES) ECO_DONT_USE=1 ECO_SETUP_SIZING=1

# Worst slack of each mode at each corner, one corner a session: $(1) names
# the stage, $(2) the database and $(3) the SPEF.
lp_timing = pids=; \
	for mode in func shift; do for corner in slow fast; do \
	    if [ $$mode = func ]; then sdc=$(LP_SDC); else sdc=$(LP_SHIFT); fi; \
	    $(LP_ECO_RUN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_timing.tcl OPENROAD_ARGS="-no_init -threads 1" \
	        RUN_LOG_NAME_STEM=6_eco_$(1)_$${mode}_$${corner} ECO_STAGE=$(1) ECO_MODE=$$mode \
	        ECO_CORNERS=$$corner ECO_SDC=$$sdc \
	        ECO_DATABASE=$(2) ECO_SPEF_SLOW=$(3) ECO_SPEF_FAST=$(3) >/dev/null & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || exit 1; done; \
	grep -h '^ECO $(1)' $(LP_ECO_LOGS)/6_eco_$(1)_*.log

low-power-eco: $(STAMP_DIR)/$(LP)_eco.done

$(eval $(call lp_stamp,eco,final,,$(ECO_SCRIPTS) $(LP_ECO_SDCS)))

$(STAMP_DIR)/$(LP)_eco.done: $(STAMP_DIR)/$(LP)_eco.hash $(STAMP_DIR)/$(LP)_final.done
	signoff run $(LP_SIGNOFF) -D variant=$(LP) --only parasitics -j 4 --out $(LP_EXTRACTION)
	mkdir -p $(LP_ECO) $(ECO_LIBRARIES)
	for library in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_220123.lib; do \
	    awk '/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ && previous ~ /timing_type : combinational/ { next } \
	         { print; previous = $$0 }' $$library > $(ECO_LIBRARIES)/$$(basename $$library) || exit 1; \
	done
	cp $(LP_RESULTS)/6_final.odb $(LP_ECO)/6_eco_start.odb
	$(call lp_timing,before,$(LP_ECO)/6_eco_start.odb,$(LP_EXTRACTION)/parasitics/SS.spef)
	$(LP_ECO_RUN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_shift \
	    ECO_MODE=shift ECO_SDC=$(LP_SHIFT) "ECO_CORNERS=slow fast" \
	    ECO_DATABASE=$(LP_ECO)/6_eco_start.odb ECO_OUTPUT=6_eco_shift.odb \
	    ECO_SPEF_SLOW=$(LP_EXTRACTION)/parasitics/SS.spef ECO_SPEF_FAST=$(LP_EXTRACTION)/parasitics/FF.spef \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(LP_ECO_RUN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_func \
	    ECO_MODE=func ECO_SDC=$(LP_SDC) "ECO_CORNERS=slow fast" \
	    ECO_DATABASE=$(LP_ECO)/6_eco_shift.odb ECO_OUTPUT=6_eco_repaired.odb \
	    ECO_SPEF_SLOW=$(LP_EXTRACTION)/parasitics/SS.spef ECO_SPEF_FAST=$(LP_EXTRACTION)/parasitics/FF.spef \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(LP_ECO_RUN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route \
	    ECO_ORIGINAL=6_eco_start.odb ECO_REPAIRED=6_eco_repaired.odb ECO_OUTPUT=6_1_fill.odb \
	    ECO_NETS=6_eco_nets.txt
	$(LP_ECO_RUN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_check.tcl RUN_LOG_NAME_STEM=6_eco_check \
	    ECO_DATABASE=6_1_fill.odb ECO_NETS=6_eco_nets.txt
	cp $(LP_ECO)/6_eco_repaired.sdc $(LP_ECO)/6_1_fill.sdc
	$(LP_ECO_RUN) do-6_report
	$(call lp_timing,after,$(LP_ECO)/6_final.odb,$(LP_ECO)/6_final.spef)
	$(LP_ECO_RUN) do-gds
	@$(call lp_stage,closing ECO)
	touch $@

# flow/eco_check.tcl on the ECO's result must pass, and on a copy with one
# rerouted net shorted onto its neighbour's wire (scripts/eco_check_bad.tcl)
# it must stop with FLW-0975. Outside CI: it needs a routed ECO result.
ECO_CHECK_TEST = $(LP_ECO)/eco_check_test

eco-check-test:
	@test -f $(LP_ECO)/6_1_fill.odb -a -f $(LP_ECO)/6_eco_nets.txt \
	    || { echo "ECO CHECK TEST FAILED: no ECO result in $(LP_ECO)"; exit 1; }
	@rm -rf $(ECO_CHECK_TEST) && mkdir -p $(ECO_CHECK_TEST)
	@cp $(LP_ECO)/6_1_fill.odb $(ECO_CHECK_TEST)/6_fill.odb
	@cp $(LP_ECO)/6_eco_nets.txt $(ECO_CHECK_TEST)/
	@cd $(PROJECT_ROOT) && ECO_CHECK_ODB=$(ECO_CHECK_TEST)/6_fill.odb ECO_CHECK_NETS=$(ECO_CHECK_TEST)/6_eco_nets.txt \
	    ECO_CHECK_BAD=$(ECO_CHECK_TEST)/6_bad.odb openroad -no_init -no_splash -threads 4 -exit \
	    scripts/eco_check_bad.tcl > $(ECO_CHECK_TEST)/bad.log 2>&1 && test -f $(ECO_CHECK_TEST)/6_bad.odb \
	    || { tail -n 5 $(ECO_CHECK_TEST)/bad.log; echo "ECO CHECK TEST FAILED: no shorted copy"; exit 1; }
	@for case in fill bad; do \
	    RESULTS_DIR=$(ECO_CHECK_TEST) REPORTS_DIR=$(ECO_CHECK_TEST) ECO_DATABASE=6_$$case.odb ECO_NETS=6_eco_nets.txt \
	        openroad -no_init -no_splash -threads 4 -exit $(PROJECT_ROOT)/flow/eco_check.tcl \
	        > $(ECO_CHECK_TEST)/check_$$case.log 2>&1; echo $$? > $(ECO_CHECK_TEST)/check_$$case.rc; \
	done; \
	if [ "$$(cat $(ECO_CHECK_TEST)/check_fill.rc)" != 0 ]; then \
	    tail -n 5 $(ECO_CHECK_TEST)/check_fill.log; echo "ECO CHECK TEST FAILED: the ECO's result failed"; exit 1; fi; \
	grep -q "FLW-0975" $(ECO_CHECK_TEST)/check_bad.log && [ "$$(cat $(ECO_CHECK_TEST)/check_bad.rc)" != 0 ] \
	    || { tail -n 5 $(ECO_CHECK_TEST)/check_bad.log; echo "ECO CHECK TEST FAILED: the shorted copy passed"; exit 1; }; \
	grep -h "^Shorted\|^ECO check: [0-9]* markers" $(ECO_CHECK_TEST)/bad.log $(ECO_CHECK_TEST)/check_fill.log \
	    $(ECO_CHECK_TEST)/check_bad.log; \
	echo "ECO CHECK TEST PASSED: the ECO's result passes and the shorted copy stops with FLW-0975"

# ------------------------------------------------------------------------------
# Function and constraint checks, in CI
# ------------------------------------------------------------------------------

# The lock, design, bench, coverage and mutants of the gated copy
low-power-function: low-power-source
	signoff run $(LP_SIGNOFF) --only lock,design,bench,coverage,mutants -j 6 \
	    --out $(PROJECT_ROOT)/build/signoff/$(LP)_function

low-power-early: low-power-constraints-check low-power-synth
	signoff run $(LP_SIGNOFF) --early $(LP_RESULTS)/1_2_yosys.v -j 4 --out $(PROJECT_ROOT)/build/signoff/$(LP)_early

# The gated copy's assertions each fail a bench run on an edited copy: one
# register file's write clock enable held low (the wrapper's assertion), and
# the head's low ready bit blind to writes into the head slot (the ready
# register's assertion).
LP_ASSERT_DIR   = $(LP_DIR)/assertion_test
LP_ASSERT_CASES = wrapper head_ready
LP_ASSERT_EDIT_wrapper    = 0,/\.write_clock_enable (write_low),/s//.write_clock_enable (1'b0),/
LP_ASSERT_FIRES_wrapper   = Assertion failed in .*g_lane\[0\]\.u_low
LP_ASSERT_EDIT_head_ready = s/head_low_ready || (write_low \&\& write_slot == head_slot)/head_low_ready/
LP_ASSERT_FIRES_head_ready = reorder_buffer.sv:[0-9]*: Assertion failed in vendace_mrl_tb.dut.u_reorder_buffer:

low-power-assertion-test: low-power-source
	@failed=; for case in $(LP_ASSERT_CASES); do \
	    $(MAKE) --no-print-directory low-power-assertion-case ASSERT_CASE=$$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "ASSERTION TEST FAILED:$$failed"; exit 1; fi; \
	echo "ASSERTION TEST PASSED: every edited copy failed its assertion"

low-power-assertion-case:
	@rm -rf $(LP_ASSERT_DIR)/$(ASSERT_CASE) && mkdir -p $(LP_ASSERT_DIR)/$(ASSERT_CASE)
	@cp -r $(LP_DIR)/source/rtl $(LP_ASSERT_DIR)/$(ASSERT_CASE)/
	@sed -i "$(LP_ASSERT_EDIT_$(ASSERT_CASE))" $(LP_ASSERT_DIR)/$(ASSERT_CASE)/rtl/reorder_buffer.sv
	@if cmp -s $(LP_DIR)/source/rtl/reorder_buffer.sv $(LP_ASSERT_DIR)/$(ASSERT_CASE)/rtl/reorder_buffer.sv; then \
	    echo "$(ASSERT_CASE): the edit did not apply"; exit 1; fi
	@cd $(PROJECT_ROOT) && $(MAKE) --no-print-directory bench-build BUILD=$(LP_ASSERT_DIR)/$(ASSERT_CASE) \
	    NUM_CORES=$(NUM_CORES) \
	    RTL_FILES="$$(ls $(LP_ASSERT_DIR)/$(ASSERT_CASE)/rtl/vendace_pkg.sv) \
	    $$(ls $(LP_ASSERT_DIR)/$(ASSERT_CASE)/rtl/*.sv | grep -v vendace_pkg | tr '\n' ' ') \
	    $$(ls rtl/macros/*.sv | tr '\n' ' ')" TB_FILES="$(addprefix $(LP_DIR)/source/,$(TB_FILES))" \
	    > $(LP_ASSERT_DIR)/$(ASSERT_CASE)/build.txt 2>&1 \
	    || { tail -20 $(LP_ASSERT_DIR)/$(ASSERT_CASE)/build.txt; exit 1; }
	@log=$(LP_ASSERT_DIR)/$(ASSERT_CASE)/workload.log; \
	$(LP_ASSERT_DIR)/$(ASSERT_CASE)/bench/vendace_mrl_tb +test=workload +period_ns=1.0 > $$log 2>&1; \
	if grep -q "$(LP_ASSERT_FIRES_$(ASSERT_CASE))" $$log; then \
	    echo "$(ASSERT_CASE): failed as expected, $$(grep -m1 'Assertion failed' $$log)"; \
	else \
	    echo "$(ASSERT_CASE): no assertion fired"; tail -5 $$log; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Views, own checks and drop-in checks of the signed-off database
# ------------------------------------------------------------------------------

LP_VIEWS     = $(PROJECT_ROOT)/build/views_$(LP)
LP_REPORTS   = $(PROJECT_ROOT)/build/reports_$(LP)
LP_VIEW_ARGS = VIEWS_DIR=$(LP_VIEWS) VIEW_RESULTS=$(LP_ECO) \
               VIEW_EXTRACTION=$(PROJECT_ROOT)/build/signoff/views_$(LP)_extraction \
               VIEW_SIGNOFF=$(LP_SIGNOFF) VIEW_FUNC_SDC=$(LP_SDC)

low-power-extras:
	@mkdir -p $(LP_REPORTS)
	$(MAKE) --no-print-directory -j2 views-only $(LP_VIEW_ARGS) & views=$$!; \
	$(MAKE) own-checks RESULTS=$(LP_ECO) CHECK_SPEF=$(LP_ECO)/6_final.spef CHECK_SDC=$(LP_SDC) \
	    REPORT_DIR=$(LP_REPORTS); own=$$?; \
	$(MAKE) --no-print-directory low-power-gate-check; gates=$$?; \
	$(MAKE) --no-print-directory frame-compare FRAME_CHECK_ODB=$(LP_ECO)/6_final.odb \
	    > $(LP_REPORTS)/frame_compare.log 2>&1; frame=$$?; \
	python3 $(PROJECT_ROOT)/scripts/dont_use_check.py $(LP_RESULTS)/6_final.v $(LP_ECO)/6_final.v \
	    "$(GRADE_DONT_USE)" > $(LP_REPORTS)/dont_use_check.log 2>&1; barred=$$?; \
	wait $$views; built=$$?; \
	$(MAKE) --no-print-directory lef-compare LEF_B=$(LP_VIEWS)/vendace_mrl.lef \
	    > $(LP_REPORTS)/lef_compare.log 2>&1; lef=$$?; \
	echo "own checks $$own, gates $$gates, frame $$frame, ECO cells $$barred, views $$built, abstract $$lef (0 is a pass)"; \
	[ $$own -eq 0 ] && [ $$gates -eq 0 ] && [ $$frame -eq 0 ] && [ $$barred -eq 0 ] && [ $$built -eq 0 ] \
	    && [ $$lef -eq 0 ]

# ------------------------------------------------------------------------------
# Release 2.3 from a clean checkout
# ------------------------------------------------------------------------------

# The flow to the closing ECO's database, then the sign-off run with --record
# beside the views and own checks. Stage ends go to build/low_power/logs/
# stages.txt, and scripts/stage_times.py sets them against their budgets.
low-power:
	@mkdir -p $(LP_DIR)/logs $(LP_REPORTS); failed=; \
	$(call lp_stage,make low-power started); \
	if ! $(MAKE) --no-print-directory low-power-eco; then $(call lp_stage,failed: flow or ECO); exit 1; fi; \
	signoff run $(LP_SIGNOFF) --record > $(LP_DIR)/logs/signoff.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory low-power-extras > $(LP_DIR)/logs/extras.log 2>&1 || failed="$$failed extras"; \
	$(call lp_stage,views and own checks ended); \
	wait $$run || failed="$$failed signoff"; \
	$(call lp_stage,sign-off run ended: $$(tail -n 1 $(LP_DIR)/logs/signoff.log)); \
	python3 $(PROJECT_ROOT)/scripts/stage_times.py $(LP_STAGES) > $(LP_DIR)/logs/stage_times.txt \
	    || failed="$$failed stage-budget"; \
	cat $(LP_DIR)/logs/stage_times.txt; \
	if [ -n "$$failed" ]; then $(call lp_stage,LOW POWER TARGET FAILED:$$failed); exit 1; fi; \
	$(call lp_stage,LOW POWER TARGET PASSED)

# ------------------------------------------------------------------------------
# Power estimate before layout
# ------------------------------------------------------------------------------

# Each SRAM clock pin's enabled fraction on the workload, from a counting copy
# of the gated RTL, and the clock-pin power that the macros' Liberty gives.
low-power-activity: low-power-source
	@mkdir -p $(LP_REPORTS)
	cd $(PROJECT_ROOT) && python3 scripts/sram_activity.py $(LP_DIR)/source/rtl $(LP_DIR)/source/tb \
	    $(LP_DIR)/activity workload 1.0 | tee $(LP_REPORTS)/sram_activity.txt

# The budget check fails on a log whose route stage runs 75 minutes.
stage-times-test:
	@if python3 $(PROJECT_ROOT)/scripts/stage_times.py $(PROJECT_ROOT)/tests/cases/stage_times_over.txt \
	        > $(PROJECT_ROOT)/build/stage_times_test.log 2>&1; then \
	    echo "STAGE TIMES TEST FAILED: an over-budget log passed"; exit 1; \
	fi; \
	grep -q "^FAIL route took 75.0 min against 72" $(PROJECT_ROOT)/build/stage_times_test.log \
	    || { echo "STAGE TIMES TEST FAILED: not failed on the route stage"; exit 1; }; \
	echo "STAGE TIMES TEST PASSED: the over-budget route stage failed"

# ------------------------------------------------------------------------------
# Gated register files against ungated twins
# ------------------------------------------------------------------------------

# The two mutant survivors on the read gates (a gate held open, ren_in held
# high) run all twelve bench runs beside ungated twins and must read the same
# data; the read gates held shut must make the twins disagree.
LP_LOCKSTEP_CASES = none test_enable read_enable gate_shut

gate-lockstep: low-power-source
	@mkdir -p $(LP_REPORTS); failed=; \
	for case in $(LP_LOCKSTEP_CASES); do \
	    cd $(PROJECT_ROOT) && python3 scripts/gate_lockstep.py $(LP_DIR)/source/rtl $(LP_DIR)/source/tb \
	        $(LP_DIR)/lockstep/$$case $$case || failed="$$failed $$case"; \
	done 2>&1 | tee $(LP_REPORTS)/gate_lockstep.txt; \
	grep -q "FAILED\|Traceback\|gate_lockstep: [^c]" $(LP_REPORTS)/gate_lockstep.txt \
	    && { echo "GATE LOCKSTEP FAILED"; exit 1; }; \
	[ $$(grep -c "PASSED" $(LP_REPORTS)/gate_lockstep.txt) -eq 4 ] || { echo "GATE LOCKSTEP FAILED"; exit 1; }; \
	echo "GATE LOCKSTEP PASSED"

# ------------------------------------------------------------------------------
# SRAM pins and gate enables, each corner in a session of its own
# ------------------------------------------------------------------------------

MACRO_TIMING_ODB  ?= $(LP_ECO)/6_final.odb
MACRO_TIMING_SPEF ?= $(LP_ECO)/6_final.spef

macro-pin-timing:
	@mkdir -p $(LP_REPORTS)
	@for corner in slow fast; do \
	    cd $(PROJECT_ROOT) && MACRO_CORNER=$$corner MACRO_ODB=$(MACRO_TIMING_ODB) MACRO_SPEF=$(MACRO_TIMING_SPEF) \
	        MACRO_SDC=$(LP_SDC) FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads 2 -exit \
	        scripts/macro_pin_timing.tcl > $(LP_REPORTS)/macro_pin_timing_$$corner.log 2>&1 & \
	done; wait; \
	for corner in slow fast; do \
	    grep -q "^FAIL\|Signal\|Error" $(LP_REPORTS)/macro_pin_timing_$$corner.log \
	        && { grep -m3 "^FAIL\|Signal\|Error" $(LP_REPORTS)/macro_pin_timing_$$corner.log; exit 1; }; \
	    grep -E "^(SRAM|u_)" $(LP_REPORTS)/macro_pin_timing_$$corner.log; \
	done
