# ==============================================================================
# port_table.mk : per-port timing table from the hand-off views
# ==============================================================================

# PORT_RUN names the run in the table (PORT_RUN="run 09, release 1.2").
PORT_VIEWS ?= $(PROJECT_ROOT)/build/views
PORT_RUN   ?=
PORT_TABLE ?= $(PROJECT_ROOT)/doc/port_table.rst

.PHONY: port-table

port-table:
	@test -n "$(PORT_RUN)" || { echo "PORT_RUN must name the run"; exit 1; }
	python3 $(PROJECT_ROOT)/scripts/port_table.py --views $(PORT_VIEWS) --run "$(PORT_RUN)" --output $(PORT_TABLE)
