# ==============================================================================
# config_1ghz_low_power.mk : flow settings of release 2.1, SRAM clocks gated
# ==============================================================================

# Release 2.1 is the grade's flow on the gated copy of the sources. It changes
# the design and the SRAM clock hooks, each in the section of its stage.

include $(dir $(lastword $(MAKEFILE_LIST)))config_1ghz.mk

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

LOW_POWER_DIR := $(PROJECT_ROOT)/build/low_power
RTL_DIR       := $(LOW_POWER_DIR)/source/rtl

export VERILOG_FILES = $(RTL_DIR)/vendace_pkg.sv \
                       $(filter-out %/vendace_pkg.sv %/clock_gate.sv,$(sort $(wildcard $(RTL_DIR)/*.sv))) \
                       $(PROJECT_ROOT)/flow/clock_gate.v
export SDC_FILE      = $(LOW_POWER_DIR)/constraints/vendace_mrl_1ghz_low_power_func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Each SRAM clock pin is driven through its own gate, hung on the core tree
# after the tree is built.
export PRE_CTS_TCL  = $(PROJECT_ROOT)/flow/pre_cts_low_power.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts_low_power.tcl
