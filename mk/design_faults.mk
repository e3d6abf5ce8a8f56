# ==============================================================================
# design_faults.mk
# Directed cases on MBIST, aborts and tag commands
# ==============================================================================

# The cases are not sign-off runs, because the bench already has its twelve.
# Their file list adds probes inside the design, which the sign-off bench
# must not hold. make design-fault-NAME runs one case, with NAME the run's
# name in dashes, and make design-faults runs them all and reports each.

DESIGN_FAULTS_BUILD   := build/bench_cases/design_faults
DESIGN_FAULTS_FILES   := tb/sgdma_tb_faults.f
DESIGN_FAULTS_RUNS    := mbist-tap-reset mbist-start-cleared abort-open-frame \
                         command-other-port mbist-status-order
DESIGN_FAULTS_TARGETS := $(addprefix design-fault-,$(DESIGN_FAULTS_RUNS))

.PHONY: design-faults $(DESIGN_FAULTS_TARGETS)

$(DESIGN_FAULTS_TARGETS): design-fault-%:
	@mkdir -p $(DESIGN_FAULTS_BUILD)
	@start=$$(date +%s); \
	    $(call BENCH_SIM,$(DESIGN_FAULTS_FILES),$(DESIGN_FAULTS_BUILD),+test=$(subst -,_,$*),$(DESIGN_FAULTS_BUILD)/$*.log); \
	    seconds=$$(( $$(date +%s) - start )); \
	    last="$$($(call BENCH_SIM_LAST,$(DESIGN_FAULTS_BUILD)/$*.log))"; \
	    grep -E 'ERROR' $(DESIGN_FAULTS_BUILD)/$*.log | head -n 4; \
	    [ "$$last" = "BENCH PASS" ] || { echo "FAIL $* ($$seconds s, see $(DESIGN_FAULTS_BUILD)/$*.log)"; exit 1; }; \
	    echo "PASS $* ($$seconds s)"

design-faults:
	@status=0; \
	for run in $(DESIGN_FAULTS_RUNS); do \
	    $(MAKE) --no-print-directory design-fault-$$run || status=1; \
	done; \
	exit $$status
