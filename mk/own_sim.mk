# ==============================================================================
# own_sim.mk
# Scan shift and four-state netlist simulations
# ==============================================================================

include tools/netlist_sim.mk

.PHONY: check-scan-shift check-scan-shift-slice check-scan-shift-top check-scan-shift-bad \
        check-four-state check-four-state-slice check-four-state-top check-four-state-bad

OWN_SIM_DIR  ?= $(BUILD)/own_sim
LEVEL        ?= slice top
OWN_SIM_WALL ?= 900

NETLIST_BENCH := scripts/scan_shift/netlist_bench.tcl
CONTROL_LIST  := scripts/four_state/control_outputs.txt

# ------------------------------------------------------------------------------
# Netlists and models
# ------------------------------------------------------------------------------

# The top's netlist instantiates the slice, whose netlist is read beside it
own_sim.slice.top      := sgdma_slice
own_sim.slice.netlists := $(SLICE)/final_sim.v
own_sim.top.top        := sgdma_top
own_sim.top.netlists   := $(TOP)/final_sim.v $(SLICE)/final_sim.v

# Kit cell models and behavioural SRAMs, read in place
own_sim.models := $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v \
    $(foreach macro,$(SLICE_SRAMS) $(TOP_SRAMS),$(SRAM_DIR)/verilog/$(macro).v) \
    $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# ------------------------------------------------------------------------------
# One run
# ------------------------------------------------------------------------------

# Shell lines that write the harness, trace the chains and simulate, leaving
# status at 1 on any fault. A netlist that cannot be read, or a run past
# OWN_SIM_WALL seconds, fails.
# $(1) top module, $(2) netlists, $(3) folder, $(4) bench (scan_shift or
# four_state), $(5) verdict line of a passing bench
define own_sim_run
rm -rf $(3)/bench $(3)/*.log; mkdir -p $(3); \
start=$$(date +%s); status=0; \
timeout $(OWN_SIM_WALL) tclsh $(NETLIST_BENCH) $(1) $(3)/bench $(CONTROL_LIST) "$(own_sim.models)" $(2) > $(3)/netlist.log 2>&1; \
generated=$$?; \
if [ $$generated -gt 1 ] || [ ! -f $(3)/bench/netlist_facts.svh ]; then status=1; fi; \
if [ "$(4)" = scan_shift ] && [ $$generated -ne 0 ]; then status=1; fi; \
if grep -q '^FAIL control' $(3)/netlist.log; then status=1; fi; \
timeout $(OWN_SIM_WALL) $(call NETLIST_SIM,$(4)_tb,$(3),$(3)/bench,scripts/$(4)/$(4)_tb.sv $(3)/bench/netlist_harness.sv $(2),$(own_sim.models),$(3)/$(4).log) || status=1; \
last=$$($(call NETLIST_SIM_LAST,$(3)/$(4).log)); \
if [ "$$last" != "$(5)" ]; then status=1; fi; \
if [ "$(4)" = scan_shift ]; then shown='^(FAIL|trace:|chain)'; else shown='^(FAIL|controls:|sgdma_)'; fi; \
grep -h -E "$$shown" $(3)/netlist.log $(3)/$(4).log | sed 's/^/    /'; \
grep -h '^FAIL' $(3)/netlist.log $(3)/$(4).log > $(3)/failures.txt; \
if [ $$status -ne 0 ] && [ ! -s $(3)/failures.txt ]; then \
    echo "FAIL $(1): the run stopped, see $(3)" >> $(3)/failures.txt; tail -n 5 $(3)/$(4).log; fi; \
seconds=$$(( $$(date +%s) - start ))
endef

# Every expected pattern must match a failure, and with $(3) set to strict,
# every failure a pattern.
# $(1) folder of the run, $(2) expected failures, $(3) strict or empty
define own_sim_expect_failure
missed=0; \
while IFS= read -r pattern; do \
    grep -q -E -e "$$pattern" $(1)/failures.txt || { echo "    expected, not seen: $$pattern"; missed=1; }; \
done < $(2); \
if [ "$(3)" = strict ]; then \
    while IFS= read -r line; do \
        grep -q -E -f $(2) <<< "$$line" || { echo "    not expected: $$line"; missed=1; }; \
    done < $(1)/failures.txt; \
fi
endef

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

define scan_shift_level
check-scan-shift-$(1): $(own_sim.$(1).netlists)
	@$$(call own_sim_run,$(own_sim.$(1).top),$(own_sim.$(1).netlists),$(OWN_SIM_DIR)/scan_shift_$(1),scan_shift,SCAN SHIFT PASS); \
	echo "scan shift $(own_sim.$(1).top): $$$$([ $$$$status -eq 0 ] && echo PASS || echo FAIL) in $$$$seconds s"; \
	exit $$$$status
endef

$(foreach level,slice top,$(eval $(call scan_shift_level,$(level))))

check-scan-shift-bad: SHELL := /bin/bash
check-scan-shift-bad: $(SLICE)/final_sim.v
	@mkdir -p $(OWN_SIM_DIR)/scan_bad
	@tclsh tests/cases/scan_bad/cut_chain.tcl $< $(OWN_SIM_DIR)/scan_bad/netlist.v | sed 's/^/    /'
	@$(call own_sim_run,sgdma_slice,$(OWN_SIM_DIR)/scan_bad/netlist.v,$(OWN_SIM_DIR)/scan_bad,scan_shift,SCAN SHIFT PASS); \
	$(call own_sim_expect_failure,$(OWN_SIM_DIR)/scan_bad,tests/cases/scan_bad/expected_failures.txt,strict); \
	if [ $$status -eq 1 ] && [ $$missed -eq 0 ]; then echo "scan shift on its bad case: fails as expected in $$seconds s"; \
	else echo "scan shift on its bad case: did not fail as expected"; exit 1; fi

check-scan-shift: $(patsubst %,check-scan-shift-%,$(patsubst sgdma_%,%,$(LEVEL))) check-scan-shift-bad

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

define four_state_level
check-four-state-$(1): $(own_sim.$(1).netlists)
	@$$(call own_sim_run,$(own_sim.$(1).top),$(own_sim.$(1).netlists),$(OWN_SIM_DIR)/four_state_$(1),four_state,FOUR STATE PASS); \
	echo "four-state $(own_sim.$(1).top): $$$$([ $$$$status -eq 0 ] && echo PASS || echo FAIL) in $$$$seconds s"; \
	exit $$$$status
endef

$(foreach level,slice top,$(eval $(call four_state_level,$(level))))

# The bad case is the slice with one port's flop left without its reset. Its
# expected failure must be seen, and the slice's own misses may stand beside it.
FOUR_STATE_BAD_PORT := dp0_tx_valid

check-four-state-bad: SHELL := /bin/bash
check-four-state-bad: $(SLICE)/final_sim.v
	@mkdir -p $(OWN_SIM_DIR)/four_state_bad
	@tclsh tests/cases/four_state_bad/drop_reset.tcl $< $(OWN_SIM_DIR)/four_state_bad/netlist.v $(FOUR_STATE_BAD_PORT) | sed 's/^/    /'
	@$(call own_sim_run,sgdma_slice,$(OWN_SIM_DIR)/four_state_bad/netlist.v,$(OWN_SIM_DIR)/four_state_bad,four_state,FOUR STATE PASS); \
	$(call own_sim_expect_failure,$(OWN_SIM_DIR)/four_state_bad,tests/cases/four_state_bad/expected_failures.txt,); \
	if [ $$status -eq 1 ] && [ $$missed -eq 0 ]; then echo "four-state on its bad case: fails as expected in $$seconds s"; \
	else echo "four-state on its bad case: did not fail as expected"; exit 1; fi

check-four-state: $(patsubst %,check-four-state-%,$(patsubst sgdma_%,%,$(LEVEL))) check-four-state-bad
