# ==============================================================================
# checks.mk : project checks that the sign-off command does not make
# ==============================================================================

# The checks read the final database unless CHECK_ODB names another one. The
# flow's SPEF is used only with its own database, else parasitics are
# estimated from placement.
CHECK_ODB  ?= $(RESULTS)/6_final.odb
CHECK_SPEF ?= $(if $(filter $(RESULTS)/6_final.odb,$(CHECK_ODB)),$(wildcard $(RESULTS)/6_final.spef))
CHECK_NETLIST ?= $(RESULTS)/6_final.v
REPORT_DIR ?= $(PROJECT_ROOT)/build/reports

CHECK_ENV = CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_SPEF=$(if $(CHECK_SPEF),$(abspath $(CHECK_SPEF))) \
            REPORT_DIR=$(REPORT_DIR) FLOW_HOME=$(FLOW_HOME)

OWN_CHECKS = clock_report crossing_report vt_share utilization

.PHONY: own-checks $(OWN_CHECKS) scan_flush four_state

# Every check runs, and the target fails if any of them failed.
own-checks:
	@mkdir -p $(REPORT_DIR); failed=""; \
	for check in $(OWN_CHECKS) scan_flush four_state; do \
	    if $(MAKE) --no-print-directory $$check > $(REPORT_DIR)/$$check.log 2>&1; then \
	        echo "PASS $$check"; \
	    else \
	        echo "FAIL $$check (see $(REPORT_DIR)/$$check.log)"; failed="$$failed $$check"; \
	    fi; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASSED"

$(OWN_CHECKS):
	cd $(PROJECT_ROOT) && $(CHECK_ENV) openroad -no_init -threads 4 -exit scripts/$@.tcl

scan_flush:
	cd $(PROJECT_ROOT) && $(CHECK_ENV) tests/run_scan_flush.sh $(abspath $(CHECK_ODB))

four_state:
	cd $(PROJECT_ROOT) && FLOW_HOME=$(FLOW_HOME) tests/run_four_state.sh $(abspath $(CHECK_NETLIST))
