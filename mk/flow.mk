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
# start a stage.
define content_stamp
$(STAMP_DIR)/$(1).hash: FORCE $(if $(2),$(STAMP_DIR)/$(2).hash)
	@mkdir -p $(STAMP_DIR)
	@{ $(if $(2),cat $(STAMP_DIR)/$(2).hash;) \
	   $(call config_sections,$(3)); \
	   for file in $(4); do echo "$$$$file"; sha256sum < "$$$$file"; done; } \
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
# signed off.
VIEWS_DIR = $(PROJECT_ROOT)/build/views
VIEW_RUN  = $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PROJECT_ROOT)/flow/views.tcl VIEWS_DIR=$(VIEWS_DIR)

.PHONY: views
views: $(VIEWS_DIR)/views.done

# A sign-off run from a clean checkout rebuilds every stage and the views.
signoff: views

# The timing models need the SPEF, so it is copied first. Each corner is
# written in an openroad session of its own.
$(VIEWS_DIR)/views.done: $(STAMP_DIR)/eco.done $(PROJECT_ROOT)/flow/views.tcl
	mkdir -p $(VIEWS_DIR)
	cp $(ECO_RESULTS)/6_final.gds  $(VIEWS_DIR)/vendace_mrl.gds
	cp $(ECO_RESULTS)/6_final.v    $(VIEWS_DIR)/vendace_mrl.v
	cp $(ECO_RESULTS)/6_final.spef $(VIEWS_DIR)/vendace_mrl.spef
	cp $(PROJECT_ROOT)/constraints/vendace_mrl_func.sdc $(PROJECT_ROOT)/constraints/vendace_mrl_shift.sdc $(VIEWS_DIR)/
	$(VIEW_RUN) VIEW=abstract RUN_LOG_NAME_STEM=7_views_abstract
	$(VIEW_RUN) VIEW=slow     RUN_LOG_NAME_STEM=7_views_slow
	$(VIEW_RUN) VIEW=fast     RUN_LOG_NAME_STEM=7_views_fast
	touch $@

# ------------------------------------------------------------------------------
# Closing ECO on the routed database
# ------------------------------------------------------------------------------

# The repairs are judged on sign-off's own extraction of the routed database.
# Their result is the eco variant of the flow, with its own final database,
# netlist and GDS, which the sign-off run then reads (-D variant=eco).
ECO_RESULTS      = $(WORK_HOME)/results/asap7/vendace_mrl/eco
ECO_EXTRACTION   = $(PROJECT_ROOT)/build/signoff/eco_extraction
ECO_SETUP_MARGIN = 0
ECO_HOLD_MARGIN  = 5
ECO_RUN          = $(ORFS) FLOW_VARIANT=eco

.PHONY: eco
eco: $(STAMP_DIR)/eco.done

$(eval $(call content_stamp,eco,final,,$(PROJECT_ROOT)/flow/eco.tcl))

$(STAMP_DIR)/eco.done: $(STAMP_DIR)/eco.hash $(STAMP_DIR)/final.done
	signoff run $(SIGNOFF) --only parasitics -j 4 --out $(ECO_EXTRACTION)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc
	$(ECO_RUN) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_SPEF_DIR=$(ECO_EXTRACTION)/parasitics ECO_SPEF_SLOW=SS.spef ECO_SPEF_FAST=FF.spef \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	$(ECO_RUN) do-6_report
	$(ECO_RUN) do-gds
	touch $@

# ------------------------------------------------------------------------------
# CI: flow through global placement
# ------------------------------------------------------------------------------

# Global placement stitches the chains, so the checks read its database.
PLACED_ODB ?= $(RESULTS)/3_3_place_gp.odb

.PHONY: ci-place check-floorplan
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
