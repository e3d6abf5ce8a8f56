# ==============================================================================
# tracker_depth.mk
# Rule P7 on a slice with a two-entry tracker
# ==============================================================================

# The model found P7 with two tracker entries a port. The design has 8, sign-off
# benches can't set a parameter, and the simulator refuses a defparam through
# two levels, so a copy of the RTL in the build folder instantiates one slice
# with the model's depth and the testbench runs its held_walk case against it.
# The copy with the rule broken must fail.

DEPTH_BUILD  := build/model/tracker_depth
DEPTH_VALUE  := 2
DEPTH_SLICE  := u_slice0
DEPTH_ARGS   := +test=held_walk +tracker_depth=$(DEPTH_VALUE)
DEPTH_FAULT  := tests/faults/rule_p7.patch
DEPTH_EXPECT := unexpected error log entry REPLACED port 0 tag 181

DEPTH_LINE   := sgdma_slice $(DEPTH_SLICE) (
DEPTH_SET    := sgdma_slice \#(.TRACKER_DEPTH($(DEPTH_VALUE))) $(DEPTH_SLICE) (

# ------------------------------------------------------------------------------
# RTL copies
# ------------------------------------------------------------------------------

# $(1) copy, $(2) fault patch or nothing
define depth_copy
$(DEPTH_BUILD)/$(1)/sgdma_tb.f: $(BENCH_FILES) $(BENCH_SOURCES) $(2) mk/tracker_depth.mk
	rm -rf $(DEPTH_BUILD)/$(1)/rtl
	mkdir -p $(DEPTH_BUILD)/$(1)
	cp -r rtl $(DEPTH_BUILD)/$(1)/rtl
	sed -i 's/^    $(DEPTH_LINE)/    $(DEPTH_SET)/' $(DEPTH_BUILD)/$(1)/rtl/top/sgdma_top.sv
	grep -qxF '    $(DEPTH_SET)' $(DEPTH_BUILD)/$(1)/rtl/top/sgdma_top.sv
	$(if $(2),patch -s -p1 -d $(DEPTH_BUILD)/$(1) < $(2))
	sed 's#^rtl/#$(DEPTH_BUILD)/$(1)/rtl/#' $(BENCH_FILES) > $$@
endef

$(eval $(call depth_copy,design,))
$(eval $(call depth_copy,fault,$(DEPTH_FAULT)))

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

$(DEPTH_BUILD)/design.log: $(DEPTH_BUILD)/design/sgdma_tb.f tools/sim.mk
	$(call BENCH_SIM,$<,$(DEPTH_BUILD)/design,$(DEPTH_ARGS),$@.run) \
	    || { tail -n 20 $@.run; exit 1; }
	[ "$$($(call BENCH_SIM_LAST,$@.run))" = "BENCH PASS" ] || { tail -n 20 $@.run; exit 1; }
	mv $@.run $@

# The faulty copy must fail, and on the replaced entry rather than on anything else
$(DEPTH_BUILD)/fault.log: $(DEPTH_BUILD)/fault/sgdma_tb.f tools/sim.mk
	! $(call BENCH_SIM,$<,$(DEPTH_BUILD)/fault,$(DEPTH_ARGS),$@.run)
	grep -qF '$(DEPTH_EXPECT)' $@.run || { tail -n 20 $@.run; exit 1; }
	mv $@.run $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: tracker-depth
tracker-depth: $(DEPTH_BUILD)/design.log $(DEPTH_BUILD)/fault.log
	@printf '%-22s %s\n' tracker_depth_design "$$(grep -o 'frame placed [0-9]* cycles after it was queued' $(DEPTH_BUILD)/design.log)"
	@printf '%-22s %s\n' tracker_depth_fault "$$(grep -m 1 -oF '$(DEPTH_EXPECT)' $(DEPTH_BUILD)/fault.log)"

model: tracker-depth
