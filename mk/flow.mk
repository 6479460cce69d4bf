# ==============================================================================
# flow.mk : flow stages rerun on content, and the CI flow check
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WORK_HOME    ?= $(PROJECT_ROOT)/build/flow
STAMP_DIR     = $(WORK_HOME)/stamps
RESULTS       = $(WORK_HOME)/results/asap7/vendace_mrl/base
LOGS          = $(WORK_HOME)/logs/asap7/vendace_mrl/base

export TMPDIR = /tmp

# The flow's own stages are run one after another: under the parallel CI make,
# stages named together would otherwise start side by side and read databases
# that are not written yet.
ORFS = $(MAKE) -j1 --no-print-directory -C $(WORK_HOME) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(WORK_HOME) FLOW_HOME=$(FLOW_HOME)

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

CONFIG = $(PROJECT_ROOT)/flow/config.mk

SYNTH_INPUTS     = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)) \
                   $(PROJECT_ROOT)/flow/clock_gate.v \
                   $(PROJECT_ROOT)/flow/synth.tcl \
                   $(PROJECT_ROOT)/constraints/vendace_mrl_func.sdc
FLOORPLAN_INPUTS = $(addprefix $(PROJECT_ROOT)/flow/, \
                   floorplan.tcl pin_place.tcl scan_swap.tcl macro_place.tcl tapcell.tcl pdn.tcl)
PLACE_INPUTS     = $(addprefix $(PROJECT_ROOT)/flow/, scan_stitch.tcl global_connect.tcl)
CTS_INPUTS       = $(addprefix $(PROJECT_ROOT)/flow/, pre_cts.tcl post_cts.tcl scan_reorder.tcl)
ROUTE_INPUTS     = $(addprefix $(PROJECT_ROOT)/flow/, global_connect.tcl routing_layers.tcl)
FINAL_INPUTS     = $(PROJECT_ROOT)/flow/final_rc.tcl

# Each stage also hashes its own sections of config.mk, between the ruled
# titles named here, so a placement setting does not restart synthesis.
SYNTH_SECTIONS     = Design|Libraries and corners|Synthesis
FLOORPLAN_SECTIONS = Floorplan
PLACE_SECTIONS     = Placement
CTS_SECTIONS       = Clock tree
ROUTE_SECTIONS     = Routing and finishing
FINAL_SECTIONS     = Routing and finishing

config_sections = awk 'ruler && /^\# [A-Z]/ { keep = ($$$$0 ~ /^\# ($(1))$$$$/) } { ruler = /^\# -+$$$$/ } keep' $(CONFIG)

# A stage's stamp holds the hash of its inputs' contents and of the stage
# before it, and is rewritten only when that hash changes. Dates alone never
# start a stage. Inputs are named from the project's root, so a checkout in
# another folder keeps its stamps.
define content_stamp
$(STAMP_DIR)/$(1).hash: FORCE $(if $(2),$(STAMP_DIR)/$(2).hash)
	@mkdir -p $(STAMP_DIR)
	@{ $(if $(2),cat $(STAMP_DIR)/$(2).hash;) \
	   $(call config_sections,$(3)); \
	   for file in $(4); do echo "$$$${file#$(PROJECT_ROOT)/}"; sha256sum < "$$$$file"; done; } \
	   | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,,$(SYNTH_SECTIONS),$(SYNTH_INPUTS)))
$(eval $(call content_stamp,floorplan,synth,$(FLOORPLAN_SECTIONS),$(FLOORPLAN_INPUTS)))
$(eval $(call content_stamp,place,floorplan,$(PLACE_SECTIONS),$(PLACE_INPUTS)))
$(eval $(call content_stamp,cts,place,$(CTS_SECTIONS),$(CTS_INPUTS)))
$(eval $(call content_stamp,route,cts,$(ROUTE_SECTIONS),$(ROUTE_INPUTS)))
$(eval $(call content_stamp,final,route,$(FINAL_SECTIONS),$(FINAL_INPUTS)))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: synth floorplan place cts route final FORCE

synth:     $(STAMP_DIR)/synth.done
floorplan: $(STAMP_DIR)/floorplan.done
place:     $(STAMP_DIR)/place.done
cts:       $(STAMP_DIR)/cts.done
route:     $(STAMP_DIR)/route.done
final:     $(STAMP_DIR)/final.done

# The clock period file is made from the SDC by date, so it is removed first.
$(STAMP_DIR)/synth.done: $(STAMP_DIR)/synth.hash
	rm -f $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMP_DIR)/floorplan.done: $(STAMP_DIR)/floorplan.hash $(STAMP_DIR)/synth.done
	$(ORFS) do-floorplan
	touch $@

$(STAMP_DIR)/place.done: $(STAMP_DIR)/place.hash $(STAMP_DIR)/floorplan.done
	$(ORFS) do-place
	touch $@

$(STAMP_DIR)/cts.done: $(STAMP_DIR)/cts.hash $(STAMP_DIR)/place.done
	$(ORFS) do-cts
	touch $@

$(STAMP_DIR)/route.done: $(STAMP_DIR)/route.hash $(STAMP_DIR)/cts.done
	$(ORFS) do-route
	touch $@

$(STAMP_DIR)/final.done: $(STAMP_DIR)/final.hash $(STAMP_DIR)/route.done
	$(ORFS) do-final do-gds
	touch $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views are written from the closing ECO's result, which is what is
# signed off, with sign-off's own extraction of that database. The parasitics
# that the ECO stage reads were extracted before its repairs, so they are not
# used here. The views of another result folder and SPEF folder (SS.spef,
# FF.spef) are written by 'make views-only VIEW_RESULTS=... VIEW_PARASITICS=...',
# which leaves the ECO stage alone.
VIEWS_DIR       ?= $(PROJECT_ROOT)/build/views
VIEW_RESULTS    ?= $(WORK_HOME)/results/asap7/vendace_mrl/eco
VIEW_EXTRACTION ?= $(PROJECT_ROOT)/build/signoff/views_extraction
VIEW_SIGNOFF    ?= $(SIGNOFF) -D variant=eco
VIEW_PARASITICS ?= $(VIEW_EXTRACTION)/parasitics
VIEW_MODES       = func shift
VIEW_CORNERS     = SS FF

# Each view session reads the routed block once and is mostly single-threaded,
# so two threads are enough, and two sessions run side by side.
VIEW_THREADS ?= 2
VIEW_RUN      = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/views.tcl \
                OPENROAD_ARGS="-no_init -threads $(VIEW_THREADS)" LOG_DIR=$(VIEWS_DIR)/logs \
                VIEWS_DIR=$(VIEWS_DIR) VIEW_RESULTS=$(VIEW_RESULTS)

VIEW          = $(VIEWS_DIR)/vendace_mrl
VIEW_CASES    = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_SPEFS    = $(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).spef)
VIEW_SDCS     = $(foreach case,$(VIEW_CASES),$(VIEW)_$(case).sdc)
VIEW_LIBS     = $(foreach case,$(VIEW_CASES),$(VIEW)_$(case).lib)
VIEW_CHECKS   = $(VIEWS_DIR)/logs/read_lef.done $(VIEWS_DIR)/logs/read_gds.done \
                $(foreach case,$(VIEW_CASES),$(VIEWS_DIR)/logs/read_$(case).done)
VIEW_DATABASE = $(VIEW_RESULTS)/6_final.odb
VIEW_SCRIPT   = $(PROJECT_ROOT)/flow/views.tcl $(PROJECT_ROOT)/scripts/view_libraries.tcl
READ_SCRIPT   = $(PROJECT_ROOT)/scripts/view_read.tcl $(PROJECT_ROOT)/scripts/view_libraries.tcl

.PHONY: views views-only

# A sign-off run from a clean checkout rebuilds every stage, and builds the
# views beside the sign-off run (see the Makefile's signoff target).

views: $(STAMP_DIR)/eco.done
	$(MAKE) --no-print-directory -C $(PROJECT_ROOT) -j2 views-only

views-only: $(VIEW).gds $(VIEW).v $(VIEW).lef $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS) $(VIEW_CHECKS)

# Sign-off's extraction of the closing ECO's database
$(VIEW_EXTRACTION)/parasitics/SS.spef $(VIEW_EXTRACTION)/parasitics/FF.spef &: $(VIEW_DATABASE)
	signoff run $(VIEW_SIGNOFF) --only parasitics -j 4 --out $(VIEW_EXTRACTION)

# Layout, netlist and parasitics
$(VIEW).gds: $(VIEW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW).v: $(VIEW_RESULTS)/6_final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEW)_%.spef: $(VIEW_PARASITICS)/%.spef
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Abstract, constraints and timing models
$(VIEW).lef: $(VIEW_DATABASE) $(VIEW_SCRIPT)
	mkdir -p $(VIEWS_DIR)
	$(VIEW_RUN) VIEW=abstract RUN_LOG_NAME_STEM=write_lef

view_mode   = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

# A speed grade names its own functional constraints (VIEW_FUNC_SDC).
VIEW_FUNC_SDC  ?= $(PROJECT_ROOT)/constraints/vendace_mrl_func.sdc
VIEW_SHIFT_SDC  = $(PROJECT_ROOT)/constraints/vendace_mrl_shift.sdc
view_sdc        = $(if $(filter func,$(1)),$(VIEW_FUNC_SDC),$(VIEW_SHIFT_SDC))

$(VIEW)_%.sdc: $(VIEW_DATABASE) $(VIEW_SPEFS) $(VIEW_SCRIPT) $(VIEW_FUNC_SDC) $(VIEW_SHIFT_SDC)
	$(VIEW_RUN) VIEW=constraints RUN_LOG_NAME_STEM=write_$*_sdc \
	    VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	    VIEW_SDC=$(call view_sdc,$(call view_mode,$*))

$(VIEW)_%.lib: $(VIEW)_%.sdc
	$(VIEW_RUN) VIEW=model RUN_LOG_NAME_STEM=write_$*_lib \
	    VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*)

# Each view is read once by the tool that uses it, and the target fails on an
# error or on a figure that differs from the block's. The constraints are read
# on the netlist and parasitics views, and every port's slack must come out as
# in the session that wrote them. A model is read on its own, and at FF its
# clock-to-output must lie below SS's.
READ_RUN = $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/view_read.tcl \
           OPENROAD_ARGS="-no_init -threads $(VIEW_THREADS)" LOG_DIR=$(VIEWS_DIR)/logs \
           VIEWS_DIR=$(VIEWS_DIR) VIEW_DATABASE=$(VIEW_DATABASE) \
           VIEW_BUMPS=$(PROJECT_ROOT)/signoff/vendace_mrl_bumps.toml

$(VIEWS_DIR)/logs/read_lef.done: $(VIEW).lef $(VIEW_DATABASE) $(PROJECT_ROOT)/signoff/vendace_mrl_bumps.toml \
                                 $(READ_SCRIPT)
	$(READ_RUN) VIEW=abstract RUN_LOG_NAME_STEM=read_lef
	touch $@

$(VIEWS_DIR)/logs/read_gds.done: $(VIEW).gds $(VIEW).lef $(PROJECT_ROOT)/scripts/view_gds.py
	mkdir -p $(VIEWS_DIR)/logs
	set -o pipefail; $(PYTHON_EXE) $(PROJECT_ROOT)/scripts/view_gds.py $(VIEW).gds $(VIEW).lef \
	    | tee $(VIEWS_DIR)/logs/read_gds.log
	touch $@

$(VIEWS_DIR)/logs/read_func_FF.done: $(VIEWS_DIR)/logs/read_func_SS.done
$(VIEWS_DIR)/logs/read_shift_FF.done: $(VIEWS_DIR)/logs/read_shift_SS.done

$(VIEWS_DIR)/logs/read_%.done: $(VIEW)_%.sdc $(VIEW)_%.lib $(VIEW).v $(VIEW).lef $(VIEW_SPEFS) $(READ_SCRIPT)
	$(READ_RUN) VIEW=timing RUN_LOG_NAME_STEM=read_$*_sdc \
	    VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*)
	$(READ_RUN) VIEW=model RUN_LOG_NAME_STEM=read_$*_lib \
	    VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*)
	touch $@

# ------------------------------------------------------------------------------
# Closing ECO on the routed database
# ------------------------------------------------------------------------------

# The repairs are judged as sign-off judges the routed database: its own
# extraction read before the constraints, each mode's SDC as committed, and
# both corners. Shift is repaired first and the functional mode last, each in
# a session of its own, since the timer holds one set of constraints. The
# result is the eco variant of the flow, with its own final database, netlist
# and GDS, which the sign-off run then reads (-D variant=eco).
ECO_RESULTS      = $(WORK_HOME)/results/asap7/vendace_mrl/eco
ECO_LOGS         = $(WORK_HOME)/logs/asap7/vendace_mrl/eco
ECO_LIBRARIES    = $(WORK_HOME)/objects/asap7/vendace_mrl/eco/liberty
ECO_EXTRACTION   = $(PROJECT_ROOT)/build/signoff/eco_extraction
ECO_SCRIPTS      = $(addprefix $(PROJECT_ROOT)/flow/, \
                   eco.tcl eco_load.tcl eco_constraints.tcl eco_timing.tcl eco_route.tcl eco_check.tcl)
ECO_SDCS         = $(PROJECT_ROOT)/constraints/vendace_mrl_func.sdc \
                   $(PROJECT_ROOT)/constraints/vendace_mrl_shift.sdc
ECO_SETUP_MARGIN = 0
ECO_HOLD_MARGIN  = 5
ECO_THREADS     ?= 8
ECO_RUN          = $(ORFS) FLOW_VARIANT=eco OPENROAD_ARGS="-no_init -threads $(ECO_THREADS)" \
                   ECO_LIBRARY_DIR=$(ECO_LIBRARIES)

# Worst slack of each mode at each corner, one corner a session as sign-off
# reads it: $(1) names the stage, $(2) the database and $(3) the SPEF.
eco_timing = pids=; \
	for mode in func shift; do for corner in slow fast; do \
	    $(ECO_RUN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_timing.tcl OPENROAD_ARGS="-no_init -threads 1" \
	        RUN_LOG_NAME_STEM=6_eco_$(1)_$${mode}_$${corner} ECO_STAGE=$(1) ECO_MODE=$$mode \
	        ECO_CORNERS=$$corner ECO_SDC=$(PROJECT_ROOT)/constraints/vendace_mrl_$$mode.sdc \
	        ECO_DATABASE=$(2) ECO_SPEF_SLOW=$(3) ECO_SPEF_FAST=$(3) >/dev/null & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || exit 1; done; \
	grep -h '^ECO $(1)' $(ECO_LOGS)/6_eco_$(1)_*.log

.PHONY: eco
eco: $(STAMP_DIR)/eco.done

$(eval $(call content_stamp,eco,final,,$(ECO_SCRIPTS) $(ECO_SDCS)))

# The sequential libraries get run-time copies without the condition on the
# clock gates' clock arcs, which sign-off drops as well (flow/eco_load.tcl).
# Sign-off's SS and FF extractions are one file for ASAP7, which has a single
# set of rules, and the flow's final extraction equals it.
$(STAMP_DIR)/eco.done: $(STAMP_DIR)/eco.hash $(STAMP_DIR)/final.done
	signoff run $(SIGNOFF) --only parasitics -j 4 --out $(ECO_EXTRACTION)
	mkdir -p $(ECO_RESULTS) $(ECO_LIBRARIES)
	for library in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*VT_[SF][SF]_nldm_220123.lib; do \
	    awk '/^ *when : "\(ENA\) \+ \(!ENA \* SE\)";$$/ && previous ~ /timing_type : combinational/ { next } \
	         { print; previous = $$0 }' $$library > $(ECO_LIBRARIES)/$$(basename $$library) || exit 1; \
	done
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	$(call eco_timing,before,$(ECO_RESULTS)/6_eco_start.odb,$(ECO_EXTRACTION)/parasitics/SS.spef)
	$(ECO_RUN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_shift \
	    ECO_MODE=shift ECO_SDC=$(PROJECT_ROOT)/constraints/vendace_mrl_shift.sdc "ECO_CORNERS=slow fast" \
	    ECO_DATABASE=$(ECO_RESULTS)/6_eco_start.odb ECO_OUTPUT=6_eco_shift.odb \
	    ECO_SPEF_SLOW=$(ECO_EXTRACTION)/parasitics/SS.spef ECO_SPEF_FAST=$(ECO_EXTRACTION)/parasitics/FF.spef \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(ECO_RUN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco_func \
	    ECO_MODE=func ECO_SDC=$(PROJECT_ROOT)/constraints/vendace_mrl_func.sdc "ECO_CORNERS=slow fast" \
	    ECO_DATABASE=$(ECO_RESULTS)/6_eco_shift.odb ECO_OUTPUT=6_eco_repaired.odb \
	    ECO_SPEF_SLOW=$(ECO_EXTRACTION)/parasitics/SS.spef ECO_SPEF_FAST=$(ECO_EXTRACTION)/parasitics/FF.spef \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(ECO_RUN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route \
	    ECO_ORIGINAL=6_eco_start.odb ECO_REPAIRED=6_eco_repaired.odb ECO_OUTPUT=6_1_fill.odb \
	    ECO_NETS=6_eco_nets.txt
	$(ECO_RUN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_check.tcl RUN_LOG_NAME_STEM=6_eco_check \
	    ECO_DATABASE=6_1_fill.odb ECO_NETS=6_eco_nets.txt
	cp $(ECO_RESULTS)/6_eco_repaired.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_RUN) do-6_report
	$(call eco_timing,after,$(ECO_RESULTS)/6_final.odb,$(ECO_RESULTS)/6_final.spef)
	$(ECO_RUN) do-gds
	touch $@

# ------------------------------------------------------------------------------
# CI: flow through global placement
# ------------------------------------------------------------------------------

# Global placement stitches the chains, so the checks read its database.
PLACED_ODB ?= $(RESULTS)/3_3_place_gp.odb

.PHONY: ci-place check-floorplan check-flow-test
# CI places without the timing- and routability-driven passes. They move cells
# but change none of what CI checks (constraints, taps, supplies, pins, macros,
# chains), and they take most of the time.
ci-place: $(STAMP_DIR)/floorplan.done
	$(ORFS) GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cd $(PROJECT_ROOT) && for mode in func shift; do \
	    CHECK_MODE=$$mode RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -threads 4 -exit scripts/check_flow.tcl || exit 1; done

check-floorplan:
	cd $(PROJECT_ROOT) && CHECK_ODB=$(PLACED_ODB) \
	    openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

# The func check must fail once scan_en is held high, since the clock gates
# then stop the clock to their registers, which func counts as unconstrained.
check-flow-test:
	@cd $(PROJECT_ROOT) && CHECK_MODE=func CHECK_EXTRA_SDC=tests/cases/func_scan_en_high.sdc \
	    RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -threads 4 -exit scripts/check_flow.tcl > $(BUILD)/check_flow_test.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ]; then echo "CHECK FLOW TEST FAILED: func passed with scan_en held high"; exit 1; fi; \
	grep -q "^FAIL func: [0-9]* unconstrained endpoints" $(BUILD)/check_flow_test.log \
	    || { echo "CHECK FLOW TEST FAILED: not failed on unconstrained endpoints"; tail -5 $(BUILD)/check_flow_test.log; exit 1; }; \
	echo "CHECK FLOW TEST PASSED: $$(grep -m1 '^FAIL func: [0-9]* unconstrained endpoints' $(BUILD)/check_flow_test.log)"
