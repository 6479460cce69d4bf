# ==============================================================================
# register_equiv.mk : next-state equivalence of named registers
# ==============================================================================

EQUIV_GOLD      ?=
EQUIV_GATE      ?=
EQUIV_REGISTERS ?= u_frame_check.crc_state[*]
EQUIV_HOLD      ?= scan_en=0 test_mode=0
EQUIV_TIMEOUT   ?= 600
EQUIV_WORK      ?= $(PROJECT_ROOT)/build/register_equiv

EQUIV_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY   ?= $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(foreach vt,L R SL, \
                     $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)VT_SS_nldm_*.lib*)))
EQUIV_MACROS    ?= $(addprefix $(EQUIV_LIB_DIR)/,fakeregfile_128x64.lib fakeram7_64x256.lib fakeram_256x64.lib)

.PHONY: register-equiv

register-equiv:
	@test -n "$(EQUIV_GOLD)" -a -n "$(EQUIV_GATE)" || { echo "EQUIV_GOLD and EQUIV_GATE must name two netlists"; exit 1; }
	@$(if $(REPORT_DIR),mkdir -p $(REPORT_DIR);) set -o pipefail; \
	python3 $(PROJECT_ROOT)/scripts/register_equiv.py --gold $(EQUIV_GOLD) --gate $(EQUIV_GATE) \
	    --registers '$(EQUIV_REGISTERS)' --hold $(EQUIV_HOLD) --timeout $(EQUIV_TIMEOUT) \
	    --work $(EQUIV_WORK) --liberty $(EQUIV_LIBERTY) --macro-liberty $(EQUIV_MACROS) \
	    $(if $(REPORT_DIR),| tee $(REPORT_DIR)/register_equiv.log)
