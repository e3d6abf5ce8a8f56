# ==============================================================================
# signoff.mk
# Both levels to GDS, sign-off of each, then the project's own checks
# ==============================================================================

.PHONY: signoff signoff-slice signoff-top signoff-own

# The figures go to runs/signoff.csv; SIGNOFF_FLAGS= leaves it as it is
SIGNOFF_FLAGS ?= --record
SIGNOFF_STATUS := $(BUILD)/signoff-status

# Each run's verdict is kept, so that the own checks still run after a
# failing sign-off and the goal fails at the end
define signoff_level
	@mkdir -p $(SIGNOFF_STATUS)
	$(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)/$(1)
endef

signoff-slice: $(SLICE)/final.gds $(SLICE)/synth.v
	$(call signoff_level,sgdma_slice)

signoff-top: signoff-slice views $(TOP)/final.gds $(TOP)/synth.v
	$(call signoff_level,sgdma_top)

# The project's own checks, which sign-off does not make
OWN_CHECKS ?= check-scan-shift check-four-state check-flat-timing check-clock-spread \
              check-utilization check-supply-em check-supply-ir check-antenna-strict

signoff-own: signoff-top
	@mkdir -p $(SIGNOFF_STATUS)
	@for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check; echo $$? > $(SIGNOFF_STATUS)/$$check; \
	done

signoff: signoff-own
	@failed=0; \
	for file in $(SIGNOFF_STATUS)/*; do \
	    status=$$(cat $$file); \
	    name=$$(basename $$file); \
	    if [ "$$status" = 0 ]; then echo "passed  $$name"; else echo "failed  $$name"; failed=1; fi; \
	done; \
	exit $$failed
