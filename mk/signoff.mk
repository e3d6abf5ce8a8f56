# ==============================================================================
# signoff.mk
# Both levels to GDS, sign-off of each, then the project's own checks
#
# The order keeps the memory-heavy steps apart on a machine of 15 cores and
# 48 GiB:
#   1. the slice to GDS, with its timing views and abstract
#   2. the top to GDS
#   3. the slice's sign-off run, with the own checks beside it: the strict
#      antenna check, the longest, in a lane of its own, the others one at a
#      time in a second lane
#   4. the top's sign-off run, alone, and only once the slice's has passed:
#      the top's lvs and levels checks read the slice's report, and its DRC
#      takes over 30 GiB
# Each step's wall time and peak memory go to $(SIGNOFF_STATUS)/steps.csv.
# ==============================================================================

.PHONY: signoff signoff-layouts signoff-slice-own signoff-top signoff-summary

# The figures go to runs/signoff.csv; SIGNOFF_FLAGS= leaves it as it is
SIGNOFF_FLAGS     ?= --record
SIGNOFF_JOBS_SLICE ?= 6
SIGNOFF_JOBS_TOP   ?= 8
SIGNOFF_ANTENNA_THREADS ?= 8
SIGNOFF_STATUS    := $(BUILD)/signoff-status
SIGNOFF_STEPS     := $(SIGNOFF_STATUS)/steps.csv

# The project's own checks, which sign-off does not make
OWN_CHECKS ?= check-scan-shift check-four-state check-flat-timing check-clock-spread \
              check-utilization check-supply-em check-supply-ir check-antenna-strict
OWN_CHECKS_LONG := $(filter check-antenna-strict,$(OWN_CHECKS))
OWN_CHECKS_SHORT := $(filter-out $(OWN_CHECKS_LONG),$(OWN_CHECKS))

# $(1) step, then the command; the step's output goes to its own log
meter = python3 scripts/step_meter.py --csv $(SIGNOFF_STEPS) --name $(1) --log $(SIGNOFF_STATUS)/$(1).log --

# A level's sign-off run; its verdict line is kept as the status
define signoff_level
	$(call meter,$(1)) $(SIGNOFF) run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS); \
	echo $$? > $(SIGNOFF_STATUS)/$(1); \
	tail -1 $(SIGNOFF_STATUS)/$(1).log
endef

# Steps 1 and 2; a failed build ends the run here
signoff-layouts:
	@rm -rf $(SIGNOFF_STATUS); mkdir -p $(SIGNOFF_STATUS)
	@$(call meter,layout-slice) $(MAKE) --no-print-directory slice views \
	  || { tail -20 $(SIGNOFF_STATUS)/layout-slice.log; exit 1; }
	@$(call meter,layout-top) $(MAKE) --no-print-directory top \
	  || { tail -20 $(SIGNOFF_STATUS)/layout-top.log; exit 1; }

# Step 3: the slice's run and the own checks side by side
signoff-slice-own: signoff-layouts
	@{ $(call signoff_level,sgdma_slice,$(SIGNOFF_JOBS_SLICE)); } & \
	for check in $(OWN_CHECKS_LONG); do \
	    { $(call meter,$$check) $(MAKE) --no-print-directory $$check OWN_ANTENNA_THREADS=$(SIGNOFF_ANTENNA_THREADS); \
	      echo $$? > $(SIGNOFF_STATUS)/$$check; } & \
	done; \
	for check in $(OWN_CHECKS_SHORT); do \
	    $(call meter,$$check) $(MAKE) --no-print-directory $$check; \
	    echo $$? > $(SIGNOFF_STATUS)/$$check; \
	done; \
	wait

# Step 4: the top's run, once the slice's has passed
signoff-top: signoff-slice-own
	@if grep -q '^SIGNOFF PASS' $(SIGNOFF_STATUS)/sgdma_slice.log; then \
	    $(call signoff_level,sgdma_top,$(SIGNOFF_JOBS_TOP)); \
	else \
	    echo "sgdma_top not run: the slice's run did not pass"; echo 1 > $(SIGNOFF_STATUS)/sgdma_top; \
	fi

signoff: signoff-top
	@failed=0; \
	for name in sgdma_slice sgdma_top $(OWN_CHECKS); do \
	    status=$$(cat $(SIGNOFF_STATUS)/$$name 2>/dev/null || echo missing); \
	    if [ "$$status" = 0 ]; then echo "passed  $$name"; else echo "failed  $$name"; failed=1; fi; \
	done; \
	column -s, -t < $(SIGNOFF_STEPS); \
	exit $$failed
