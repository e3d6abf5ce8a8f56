# ==============================================================================
# activity.mk
# Workload activity dump for the supply checks
# ==============================================================================

# The bench's own sources, or a copy of another revision when the layout was
# built from one
ACTIVITY_SOURCE  ?= .
ACTIVITY_DIR     ?= $(BUILD)/activity
ACTIVITY_THREADS ?= 4
ACTIVITY_RUN     := workload
ACTIVITY_SEED    := 1
ACTIVITY_PERIOD  := 7.407
ACTIVITY_TOP     := sgdma_activity
ACTIVITY_WRAPPER := $(abspath scripts/activity/sgdma_activity.sv)

# The design's scope in the dump
ACTIVITY_SCOPE   := $(ACTIVITY_TOP).bench.dut

ACTIVITY_BINARY  := $(ACTIVITY_DIR)/obj/V$(ACTIVITY_TOP)
ACTIVITY_VCD     := $(ACTIVITY_DIR)/$(ACTIVITY_RUN).vcd
ACTIVITY_WINDOW  := $(ACTIVITY_DIR)/$(ACTIVITY_RUN).window

ACTIVITY_INPUTS  := $(ACTIVITY_SOURCE)/tb/sgdma_tb.f \
    $(addprefix $(ACTIVITY_SOURCE)/,$(shell grep -v -e '^+' -e '^//' -e '^/' -e '^$$' $(ACTIVITY_SOURCE)/tb/sgdma_tb.f))

.PHONY: activity

activity: $(ACTIVITY_VCD)

# ------------------------------------------------------------------------------
# Bench with tracing
# ------------------------------------------------------------------------------

# The model is compiled without optimisation: with tracing, its largest
# file takes the compiler well over a quarter of an hour at -Os, against
# three minutes for the whole build at -O0
$(ACTIVITY_BINARY): $(ACTIVITY_INPUTS) $(ACTIVITY_WRAPPER)
	@mkdir -p $(ACTIVITY_DIR)
	cd $(ACTIVITY_SOURCE) && verilator --binary --timing --trace -j $(ACTIVITY_THREADS) \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
	    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module $(ACTIVITY_TOP) \
	    -Mdir $(abspath $(ACTIVITY_DIR))/obj -f tb/sgdma_tb.f $(ACTIVITY_WRAPPER) -o V$(ACTIVITY_TOP) \
	    > $(abspath $(ACTIVITY_DIR))/build.log 2>&1 \
	    || (tail -n 20 $(abspath $(ACTIVITY_DIR))/build.log; exit 1)

# ------------------------------------------------------------------------------
# Workload window
# ------------------------------------------------------------------------------

# The first run must pass and gives the window. The second, with the same
# seed, dumps the design over that window only and stops at its end.
$(ACTIVITY_WINDOW): $(ACTIVITY_BINARY)
	@$(ACTIVITY_BINARY) +test=$(ACTIVITY_RUN) +seed=$(ACTIVITY_SEED) \
	    +period_ns=$(ACTIVITY_PERIOD) > $(ACTIVITY_DIR)/$(ACTIVITY_RUN).log 2>&1; \
	  result=$$?; \
	  last=$$(grep -v '^- ' $(ACTIVITY_DIR)/$(ACTIVITY_RUN).log | tail -n 1); \
	  if [ $$result -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	      echo "$(ACTIVITY_RUN) run failed, see $(ACTIVITY_DIR)/$(ACTIVITY_RUN).log"; exit 1; \
	  fi
	@start=$$(awk '$$1 == "FIGURE" && $$2 == "workload_start_ns" { print $$3 }' $(ACTIVITY_DIR)/$(ACTIVITY_RUN).log); \
	  end=$$(awk '$$1 == "FIGURE" && $$2 == "workload_end_ns" { print $$3 }' $(ACTIVITY_DIR)/$(ACTIVITY_RUN).log); \
	  if [ -z "$$start" ] || [ -z "$$end" ]; then \
	      echo "$(ACTIVITY_RUN) run printed no window"; exit 1; \
	  fi; \
	  printf 'start_ns %s\nend_ns %s\n' $$start $$end > $@

$(ACTIVITY_VCD): $(ACTIVITY_WINDOW)
	@rm -f $@
	@start=$$(awk '$$1 == "start_ns" { print $$2 }' $<); end=$$(awk '$$1 == "end_ns" { print $$2 }' $<); \
	  $(ACTIVITY_BINARY) +test=$(ACTIVITY_RUN) +seed=$(ACTIVITY_SEED) \
	    +period_ns=$(ACTIVITY_PERIOD) +activity_from_ns=$$start +activity_to_ns=$$end +activity_file=$@ \
	    > $(ACTIVITY_DIR)/$(ACTIVITY_RUN)_dump.log 2>&1; \
	  grep -q "^FIGURE workload_start_ns $$start$$" $(ACTIVITY_DIR)/$(ACTIVITY_RUN)_dump.log \
	    || { echo "the dump run left the first run's window, see $(ACTIVITY_DIR)/$(ACTIVITY_RUN)_dump.log"; rm -f $@; exit 1; }; \
	  grep -q '^ACTIVITY dump_end_ns' $(ACTIVITY_DIR)/$(ACTIVITY_RUN)_dump.log && [ -s $@ ] \
	    || { echo "no dump, see $(ACTIVITY_DIR)/$(ACTIVITY_RUN)_dump.log"; rm -f $@; exit 1; }
