# ==============================================================================
# fault_ports.mk
# RTL port traces with and without protocol faults
# ==============================================================================

# Each fault is planted in a copy of the RTL as sign-off plants it, and the
# bench run that holds its case is traced at every port of sgdma_top, cycle by
# cycle, beside a copy without the fault. Both copies have their assertions
# turned into reports, so that neither run fails or stops on one. Rows in
# FAULT_PORTS_SAME must leave the traces identical, and those in
# FAULT_PORTS_DIFFER must change them. P3 shows in the done log's order,
# which the end_abort run checks. P4 moves its tag's done log entry ahead of
# another slice's abort, an order that the interface leaves free, so no port
# check can reject it. The repeat rows trace a second copy without a fault,
# so that a difference can't come from the simulation itself.

FAULT_PORTS_BUILD  ?= build/fault_ports
FAULT_PORTS_SCRIPT := scripts/fault_ports.py

FAULT_PORTS_SAME   := repeat_end_abort repeat_tracker rule_p2 rule_p12
FAULT_PORTS_DIFFER := rule_p3 rule_p4
FAULT_PORTS_ROWS   := $(FAULT_PORTS_SAME) $(FAULT_PORTS_DIFFER)

# Patch, bench run, and the sweep whose race count must be above zero
repeat_end_abort_PATCH :=
repeat_end_abort_RUN   := end_abort
repeat_end_abort_RACE  := abort
repeat_tracker_PATCH   :=
repeat_tracker_RUN     := tracker
repeat_tracker_RACE    := retire
rule_p2_PATCH          := tests/faults/rule_p2.patch
rule_p2_RUN            := end_abort
rule_p2_RACE           := abort
rule_p3_PATCH          := tests/faults/rule_p3.patch
rule_p3_RUN            := end_abort
rule_p3_RACE           := -
rule_p4_PATCH          := tests/faults/rule_p4.patch
rule_p4_RUN            := tracker
rule_p4_RACE           := -
rule_p12_PATCH         := tests/faults/rule_p12.patch
rule_p12_RUN           := tracker
rule_p12_RACE          := retire

FAULT_PORTS_RUNS := $(sort $(foreach row,$(FAULT_PORTS_ROWS),$($(row)_RUN)))

# ------------------------------------------------------------------------------
# RTL copies
# ------------------------------------------------------------------------------

# $(1) copy, $(2) fault patch or nothing
define fault_ports_copy
$(FAULT_PORTS_BUILD)/$(1)/sgdma_tb.f: $(BENCH_FILES) $(BENCH_SOURCES) $(2) $(FAULT_PORTS_SCRIPT) mk/fault_ports.mk
	rm -rf $(FAULT_PORTS_BUILD)/$(1)
	mkdir -p $(FAULT_PORTS_BUILD)/$(1)
	cp -r rtl $(FAULT_PORTS_BUILD)/$(1)/rtl
	$(if $(2),patch -s -p1 -d $(FAULT_PORTS_BUILD)/$(1) < $(2))
	python3 $(FAULT_PORTS_SCRIPT) soften $(FAULT_PORTS_BUILD)/$(1)/rtl > $(FAULT_PORTS_BUILD)/$(1)/soften.log
	python3 $(FAULT_PORTS_SCRIPT) monitor $(FAULT_PORTS_BUILD)/$(1)/rtl/top/sgdma_top.sv $(FAULT_PORTS_BUILD)/$(1)/port_trace.sv
	sed 's#^rtl/#$(FAULT_PORTS_BUILD)/$(1)/rtl/#' $(BENCH_FILES) > $$@.part
	echo $(FAULT_PORTS_BUILD)/$(1)/port_trace.sv >> $$@.part
	mv $$@.part $$@
endef

$(eval $(call fault_ports_copy,design,))
$(foreach row,$(FAULT_PORTS_ROWS),$(eval $(call fault_ports_copy,$(row),$($(row)_PATCH))))

# ------------------------------------------------------------------------------
# Traced runs
# ------------------------------------------------------------------------------

# The run's exit status and wall time go at the end of its log. A faulty copy
# may fail the bench, which its trace then shows.
# $(1) copy, $(2) bench run
define fault_ports_run
$(FAULT_PORTS_BUILD)/$(1)/$(2).log: $(FAULT_PORTS_BUILD)/$(1)/sgdma_tb.f tools/sim.mk
	rm -f $(FAULT_PORTS_BUILD)/$(1)/$(2).trace
	start=$$$$(date +%s); \
	$$(call BENCH_SIM,$$<,$(FAULT_PORTS_BUILD)/$(1),+test=$(2) +port_trace=$(FAULT_PORTS_BUILD)/$(1)/$(2).trace,$$@.run); \
	echo "exit $$$$? after $$$$(( $$$$(date +%s) - start )) s" >> $$@.run
	mv $$@.run $$@
endef

$(foreach run,$(FAULT_PORTS_RUNS),$(eval $(call fault_ports_run,design,$(run))))
$(foreach row,$(FAULT_PORTS_ROWS),$(eval $(call fault_ports_run,$(row),$($(row)_RUN))))

# ------------------------------------------------------------------------------
# Comparisons
# ------------------------------------------------------------------------------

# $(1) row, $(2) same or differ
define fault_ports_compare
$(FAULT_PORTS_BUILD)/$(1)/$($(1)_RUN).result: $(FAULT_PORTS_BUILD)/design/$($(1)_RUN).log \
        $(FAULT_PORTS_BUILD)/$(1)/$($(1)_RUN).log $(FAULT_PORTS_SCRIPT)
	rm -f $$@
	python3 $(FAULT_PORTS_SCRIPT) compare $(1) $($(1)_RUN) $(2) $($(1)_RACE) \
	    $(FAULT_PORTS_BUILD)/design $(FAULT_PORTS_BUILD)/$(1) | tee $(FAULT_PORTS_BUILD)/$(1)/compare.log
	test -f $$@
endef

$(foreach row,$(FAULT_PORTS_SAME),$(eval $(call fault_ports_compare,$(row),same)))
$(foreach row,$(FAULT_PORTS_DIFFER),$(eval $(call fault_ports_compare,$(row),differ)))

fault_ports_results = $(foreach row,$(1),$(FAULT_PORTS_BUILD)/$(row)/$($(row)_RUN).result)

# The table, then a failure for every row that missed what it expects
define fault_ports_table
@printf '%-17s %-10s %-7s %-7s %-8s %-6s %s\n' row run expect outcome cycles races result
@cat $(1) | while read -r row run expect outcome cycles races result; do \
    printf '%-17s %-10s %-7s %-7s %-8s %-6s %s\n' $$row $$run $$expect $$outcome $$cycles $$races "$$result"; \
done
@! grep -l ' missed ' $(1)
endef

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: fault-ports fault-ports-selftest

fault-ports: $(call fault_ports_results,$(FAULT_PORTS_ROWS))
	$(call fault_ports_table,$^)

fault-ports-selftest: $(call fault_ports_results,$(FAULT_PORTS_DIFFER))
	$(call fault_ports_table,$^)
