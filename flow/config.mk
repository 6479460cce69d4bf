# ==============================================================================
# config.mk : OpenROAD-flow-scripts settings for vendace_mrl
# ==============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ASAP7_DIR    := $(FLOW_HOME)/platforms/asap7
RTL_DIR      ?= $(PROJECT_ROOT)/rtl

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME     = vendace_mrl
export DESIGN_NICKNAME = vendace_mrl
export PLATFORM        = asap7
override export NUM_CORES = 8

# The package is read first. The behavioural clock gate is replaced by its
# ICGx1 view, and the SRAM models under rtl/macros are left to their Liberty.
export VERILOG_FILES = $(RTL_DIR)/vendace_pkg.sv \
                       $(filter-out %/vendace_pkg.sv %/clock_gate.sv,$(sort $(wildcard $(RTL_DIR)/*.sv))) \
                       $(PROJECT_ROOT)/flow/clock_gate.v

# The hooks read the constraints again after the scan swap and after the
# tree, when the flow has dropped SDC_FILE, so they get a name of their own.
export SDC_FILE      = $(PROJECT_ROOT)/constraints/vendace_mrl_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# The flow leaves scan_en free in the functional constraints, so that the
# chain paths are timed and get hold repair. Sign-off holds it low.
export FLOW_SCAN_ENABLE_FREE = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

MACRO_MASTERS = fakeregfile_128x64 fakeram7_64x256 fakeram_256x64

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(ASAP7_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

# LVT first gives the flops and clock buffers. SLVT, which ABC and the
# repair steps pick for speed, must stay under the specification's 28% of
# cells.
export ASAP7_USE_VT = LVT RVT SLVT

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list outright, so it is overridden here. Yosys
# would map every flop to DFFHQx4 or DFFLQx4, which have no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc
export SYNTH_SCRIPT           = $(PROJECT_ROOT)/flow/synth.tcl
export ADDER_MAP_FILE         =
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = $(shell sed -n 's/^create_clock -name core_clk -period \([0-9.]*\).*/\1/p' $(SDC_FILE))

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Die of 129.6 by 259.2 um, twice as tall as wide, the outline fixed at RTL
# freeze (specification section 11.2). In a 2.7 um margin its core measures
# 124.2 by 253.8 um (2,300 sites by 940 rows), which holds the routed area of
# run 04, grown by the word-by-word array mapping, at 52.1%. The bump pitch of
# 21.6 um divides both sides of the die.
export DIE_AREA  = 0 0 129.6 259.2
export CORE_AREA = 2.7 2.7 126.9 256.5

export FOOTPRINT_TCL      = $(PROJECT_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl

# Rows stop 1.08 um from a macro's sides and 0.54 um from its top and
# bottom. The pin edges get wider keep-outs from the macro placement.
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macro_place.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54

export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL     = $(PROJECT_ROOT)/flow/pdn.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL        = $(PROJECT_ROOT)/flow/global_connect.tcl

export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Scan links between flops of one clock leaf keep 10 to 20 ps of hold slack
# at the fast corner. A hold margin of 10 ps on top of the 10 ps uncertainty
# leaves them alone and still covers the change from estimated to extracted
# wires.
export HOLD_SLACK_MARGIN = 10

export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 40
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS          = 1
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/post_cts.tcl

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------

export ROUTING_LAYER_ADJUSTMENT = 0.25
export PRE_GLOBAL_ROUTE_TCL     = $(PROJECT_ROOT)/flow/routing_layers.tcl
export POST_GLOBAL_ROUTE_TCL    = $(PROJECT_ROOT)/flow/global_connect.tcl
export PRE_FINAL_REPORT_TCL     = $(PROJECT_ROOT)/flow/final_rc.tcl
export GDS_ALLOW_EMPTY          = fake.*
