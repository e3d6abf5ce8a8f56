# =============================================================================
# sim.mk
# Testbench runs in Poppy and in Verilator
# =============================================================================

BENCH_FILES   := tb/sgdma_tb.f
BENCH_TOP     := sgdma_tb
BENCH_RUNS    := inbound outbound reorder tracker end_abort errors \
                 reset_core reset_port registers mbist throughput workload
BENCH_PERIOD  := 7.407
BENCH_SEED    ?= 1
BENCH_THREADS ?= 3

BENCH_DIR     := build/bench
SIM_RTL_DIR   := build/sim-rtl

BENCH_SOURCES := $(shell grep -v -e '^+' -e '^//' -e '^$$' $(BENCH_FILES))
BENCH_BINARY  := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: sim-rtl bench

# -----------------------------------------------------------------------------
# Poppy, four-state
# -----------------------------------------------------------------------------

sim-rtl:
	@mkdir -p $(SIM_RTL_DIR)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	    poppy sim -f $(BENCH_FILES) --top $(BENCH_TOP) --seed $(BENCH_SEED) \
	        --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	        --cache $(SIM_RTL_DIR)/cache \
	        +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	        > $(SIM_RTL_DIR)/$$run.log 2>&1; \
	    result=$$?; \
	    last=$$(grep -v '^poppy: ' $(SIM_RTL_DIR)/$$run.log | tail -n 1); \
	    if [ $$result -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	        echo "PASS $$run"; \
	    else \
	        echo "FAIL $$run (see $(SIM_RTL_DIR)/$$run.log)"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status

# One run against another file list, such as a copy of the RTL in the build
# folder. $(1) file list, $(2) work folder, $(3) plusargs, $(4) log
BENCH_SIM = poppy sim -f $(1) --top $(BENCH_TOP) --seed $(BENCH_SEED) \
    --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
    --cache $(2)/cache $(3) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
    > $(4) 2>&1

# Last line of a log that the bench printed, without the simulator's own lines
BENCH_SIM_LAST = grep -v '^poppy: ' $(1) | tail -n 1

# -----------------------------------------------------------------------------
# Verilator, as the sign-off bench check runs it
# -----------------------------------------------------------------------------

$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	    -f $(BENCH_FILES) -o V$(BENCH_TOP) > $(BENCH_DIR)/build.log 2>&1 \
	    || (tail -n 20 $(BENCH_DIR)/build.log; exit 1)

bench: $(BENCH_BINARY)
	@status=0; \
	total=0; \
	for run in $(BENCH_RUNS); do \
	    start=$$(date +%s.%N); \
	    $(BENCH_BINARY) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
	        > $(BENCH_DIR)/$$run.log 2>&1; \
	    result=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    total=$$(echo "$$total + $$seconds" | bc); \
	    last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	    if [ $$result -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	        echo "PASS $$run ($$seconds s)"; \
	    else \
	        echo "FAIL $$run ($$seconds s, see $(BENCH_DIR)/$$run.log)"; \
	        status=1; \
	    fi; \
	done; \
	echo "runs took $$total s together (limit 40 s)"; \
	exit $$status
