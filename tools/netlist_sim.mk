# =============================================================================
# netlist_sim.mk
# Simulator command lines for netlist simulations
# =============================================================================

NETLIST_SIM_THREADS ?= 3
NETLIST_SIM_SEED    ?= 1

# Four-state, zero delay: the cells' specify blocks are left out, so every flop
# starts at X and every cell switches in the same time step as its input.
# $(1) bench top, $(2) work folder, $(3) include folder, $(4) sources,
# $(5) cell and memory models, $(6) log
NETLIST_SIM = poppy sim -nospecify --seed $(NETLIST_SIM_SEED) \
    --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) \
    --cache $(2)/cache --top $(1) -I $(3) $(4) $(foreach model,$(5),-v $(model)) \
    > $(6) 2>&1

# Last line of a log that the bench printed, without the simulator's own lines
NETLIST_SIM_LAST = grep -v '^poppy: ' $(1) | tail -n 1
