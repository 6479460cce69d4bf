# =============================================================================
# bench.mk : testbench build, runs and generated cases
# =============================================================================

.PHONY: bench bench-build bench-one cases cases-check

BUILD       ?= build
NUM_CORES   ?= 4
BENCH_DIR   := $(BUILD)/bench
BENCH_TOP   := vendace_mrl_tb
BENCH_RUNS  := workload mixed crc_replay skew core_reset rx_reset ring write_collide \
               ingress_latency malformed restart turnaround
CORE_PERIOD := 1.111

RTL_FILES   := rtl/vendace_pkg.sv $(filter-out rtl/vendace_pkg.sv,$(wildcard rtl/*.sv)) \
               $(wildcard rtl/macros/*.sv)
TB_FILES    := tb/vendace_tb_pkg.sv tb/tb_lane_driver.sv tb/tb_far_side.sv tb/tb_dram.sv \
               tb/tb_ring_host.sv tb/tb_response_checker.sv tb/vendace_mrl_tb.sv

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The C++ is split into small functions and compiled at -O1 to keep the
# build short, and the runs take under a second each.
$(BENCH_DIR)/$(BENCH_TOP): $(RTL_FILES) $(TB_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module $(BENCH_TOP) -j $(NUM_CORES) --Mdir $(BENCH_DIR)/obj \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  -o ../$(BENCH_TOP) $(RTL_FILES) $(TB_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_DIR)/$(BENCH_TOP)

# -----------------------------------------------------------------------------
# Runs, each judged by its last line
# -----------------------------------------------------------------------------

bench: $(BENCH_DIR)/$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/$(BENCH_TOP) +test=$$run +period_ns=$(CORE_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' $(BENCH_DIR)/$$run.log; then \
	    printf '%-16s PASS %6.2f s  %s\n' $$run $$seconds "$$(grep -h FIGURE $(BENCH_DIR)/$$run.log | tr '\n' ' ')"; \
	  else \
	    printf '%-16s FAIL %6.2f s  %s\n' $$run $$seconds "$$(grep -h -m1 -e ERROR -e 'BENCH FAIL' -e '%Error' $(BENCH_DIR)/$$run.log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# make bench-one RUN=skew
bench-one: $(BENCH_DIR)/$(BENCH_TOP)
	$(BENCH_DIR)/$(BENCH_TOP) +test=$(RUN) +period_ns=$(CORE_PERIOD)

# -----------------------------------------------------------------------------
# Test cases from the reference model
# -----------------------------------------------------------------------------

cases:
	python3 model/vendace_mrl.py --self-test --cases tests/cases

cases-check:
	python3 model/vendace_mrl.py --self-test --verify tests/cases
