# ==============================================================================
# own_layout.mk
# Layout checks that sign-off leaves to the project
# ==============================================================================

.PHONY: check-own-layout check-flat-timing check-clock-spread check-utilization \
        check-supply-em check-supply-ir own-layout-tests check-flat-timing-test \
        check-clock-spread-test check-utilization-test check-supply-em-test check-supply-ir-test \
        check-antenna-strict check-antenna-strict-test

# Routed levels are read from OWN_INPUTS, and each level's reports go to
# OWN_OUTPUTS/LEVEL/own
OWN_INPUTS  ?= $(BUILD)
OWN_OUTPUTS ?= $(BUILD)
OWN_LEVELS  ?= sgdma_slice sgdma_top
OWN_MODES   ?= func shift mbist capture

own_dir = $(OWN_OUTPUTS)/$(1)/own

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

# The specification fixes 50% before the clock tree and states no figure for
# the final layout, so the final layout is held to 60%
OWN_UTILIZATION_LIMIT := 60

OWN_INSERTION_LIMIT   := 5.1
OWN_SKEW_LIMIT        := 0.6

OWN_SUPPLY_VOLTAGE    := 1.2
OWN_POWER_SCALE       := 1.25
OWN_LIMIT_SHARE       := 0.35
OWN_LEVEL_DROP_PCT    := 1.0
OWN_TOTAL_DROP_PCT    := 2.0

# ------------------------------------------------------------------------------
# Views by level and corner
# ------------------------------------------------------------------------------

# Flat timing links the slice's own netlist into the top, so both levels'
# memories are read and the slice's timing views are not
own_libs = $(call CELL_LIB,$(CELL_$(1))) $(foreach m,$(SLICE_SRAMS) $(TOP_SRAMS),$(call SRAM_LIB,$(m),$(SRAM_$(1))))
own_lefs := $(CELL_LEF) $(foreach m,$(SLICE_SRAMS) $(TOP_SRAMS),$(call SRAM_LEF,$(m)))

own.sgdma_slice.netlists := $(OWN_INPUTS)/sgdma_slice/final.v
own.sgdma_top.netlists   := $(OWN_INPUTS)/sgdma_slice/final.v $(OWN_INPUTS)/sgdma_top/final.v
own.sgdma_slice.blocks    =
own.sgdma_top.blocks      = sgdma_slice $(call own_dir,sgdma_slice)/sgdma_slice_$(1).spef

# The supply checks read the routed database, where the slice is a block
# drawn with its own measured power
own.sgdma_slice.typ      := $(call own_libs,TYP)
own.sgdma_top.typ        := $(call own_libs,TYP) $(OWN_INPUTS)/sgdma_slice/views/sgdma_slice_typ.lib

# The slice's supply pins take the top's TopMetal2 straps of each rail every
# 60 um. The top's rails enter at the taps of its sign-off configuration, each
# as wide as a TopMetal2 strap.
own.sgdma_slice.sources  := pins TopMetal1 60
own.sgdma_top.sources    := points signoff/sgdma_top.common.toml 8

own.sgdma_slice.lower_ir :=
own.sgdma_top.lower_ir   := $(call own_dir,sgdma_slice)/supply_ir.txt

own.sgdma_slice.spread   := clk
own.sgdma_top.spread     := clk reg_clk

own_sdcs = constraints/$(1)_$(2).sdc constraints/$(1).sdc

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Sign-off's RC corners: maximum capacitance at the slow corner, minimum at
# the fast one, and nominal for the typical corner of the supply checks
own_rules.nominal := $(RULES_NOMINAL)
own_rules.slow    := $(RULES_MAX)
own_rules.fast    := $(RULES_MIN)

# $(1) level, $(2) nominal, slow or fast, $(3) file's suffix
define own_parasitics
$(call own_dir,$(1))/$(1)$(3).spef: $(OWN_INPUTS)/$(1)/8_route.odb scripts/write_spef.tcl $(FLOW)/cut_resistance.tcl $(own_rules.$(2))
	@mkdir -p $$(@D)
	DB=$$< RULES=$(own_rules.$(2)) SPEF=$$@ FLOW_DIR=$(FLOW) TECH_LEF=$(TECH_LEF) \
	  $(LAYOUT) -log $$(@D)/write_spef$(3).log scripts/write_spef.tcl > /dev/null \
	  || { tail -20 $$(@D)/write_spef$(3).log; exit 1; }
endef

$(foreach level,sgdma_slice sgdma_top,$(eval $(call own_parasitics,$(level),nominal,)))
$(foreach level,sgdma_slice sgdma_top,$(eval $(call own_parasitics,$(level),slow,_slow)))
$(foreach level,sgdma_slice sgdma_top,$(eval $(call own_parasitics,$(level),fast,_fast)))

own_level_spefs = $(foreach level,$(1),$(foreach suffix,_slow _fast,$(call own_dir,$(level))/$(level)$(suffix).spef) \
    $(call own_dir,$(level))/$(level).spef)
own_spefs = $(call own_level_spefs,$(1)) $(if $(filter sgdma_top,$(1)),$(call own_level_spefs,sgdma_slice))

# ------------------------------------------------------------------------------
# Flat timing: every mode at the slow and fast corners, one session each
# ------------------------------------------------------------------------------

# $(1) level, $(2) mode, $(3) libraries, $(4) report, $(5) log, $(6) further
# constraints; the corner is named in the environment
own_flat_session = MODE=$(2) REPORT=$(4) LIBS="$(3)" \
    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(own_lefs)" NETLISTS="$(own.$(1).netlists)" TOP=$(1) \
    SPEF=$(call own_dir,$(1))/$(1)_$$CORNER.spef BLOCK_SPEF="$(call own.$(1).blocks,$$CORNER)" \
    SDCS="$(call own_sdcs,$(1),$(2)) $(6)" \
    $(LAYOUT) -log $(5) scripts/flat_timing.tcl > /dev/null

own_flat_header = printf '%-8s %-6s %10s %10s %10s %10s %8s %s\n' mode corner setup_wns setup_tns hold_wns hold_tns no_spef result

check-flat-timing: $(call own_spefs,$(OWN_LEVELS)) $(foreach level,$(OWN_LEVELS),$(own.$(level).netlists))
	@status=0; \
	for level in $(OWN_LEVELS); do \
	    dir=$(OWN_OUTPUTS)/$$level/own; mkdir -p $$dir; summary=$$dir/flat_timing.txt; \
	    $(own_flat_header) > $$summary; before=$$status; status=0; \
	    for mode in $(OWN_MODES); do \
	        for CORNER in slow fast; do \
	            export CORNER; \
	            case $$CORNER in slow) libs="$(call own_libs,SLOW)" ;; fast) libs="$(call own_libs,FAST)" ;; esac; \
	            row=$$dir/flat_$${mode}_$$CORNER.txt; log=$$dir/flat_$${mode}_$$CORNER.log; rm -f $$row; \
	            case $$level in \
	            sgdma_slice) $(call own_flat_session,sgdma_slice,$$mode,$$libs,$$row,$$log) || status=1 ;; \
	            sgdma_top)   $(call own_flat_session,sgdma_top,$$mode,$$libs,$$row,$$log) || status=1 ;; \
	            *)           echo "no level $$level"; status=1 ;; \
	            esac; \
	            if [ -s $$row ]; then cat $$row >> $$summary; \
	            else echo "$$mode $$CORNER did not run, see $$log" >> $$summary; status=1; fi; \
	        done; \
	    done; \
	    if [ $$status -eq 0 ]; then echo PASS >> $$summary; else echo FAIL >> $$summary; fi; \
	    status=$$((status | before)); \
	    echo "$$level:"; cat $$summary; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Clock insertion and skew, functional mode, slow corner
# ------------------------------------------------------------------------------

# $(1) level, $(2) report, $(3) log, $(4) further constraints
own_spread_session = REPORT=$(2) LIBS="$(call own_libs,SLOW)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(own_lefs)" \
    NETLISTS="$(own.$(1).netlists)" TOP=$(1) SPEF=$(call own_dir,$(1))/$(1)_slow.spef BLOCK_SPEF="$(call own.$(1).blocks,slow)" \
    SDCS="$(call own_sdcs,$(1),func) $(4)" SPREAD_CLOCKS="$(own.$(1).spread)" \
    INSERTION_LIMIT=$(OWN_INSERTION_LIMIT) SKEW_LIMIT=$(OWN_SKEW_LIMIT) \
    $(LAYOUT) -log $(3) scripts/clock_spread.tcl > /dev/null

check-clock-spread: $(call own_spefs,$(OWN_LEVELS)) $(foreach level,$(OWN_LEVELS),$(own.$(level).netlists))
	@status=0; \
	for level in $(OWN_LEVELS); do \
	    dir=$(OWN_OUTPUTS)/$$level/own; mkdir -p $$dir; report=$$dir/clock_spread.txt; log=$$dir/clock_spread.log; rm -f $$report; \
	    case $$level in \
	    sgdma_slice) $(call own_spread_session,sgdma_slice,$$report,$$log) || status=1 ;; \
	    sgdma_top)   $(call own_spread_session,sgdma_top,$$report,$$log) || status=1 ;; \
	    *)           echo "no level $$level"; status=1 ;; \
	    esac; \
	    echo "$$level:"; cat $$report 2>/dev/null || { echo "did not run, see $$log"; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Slice utilization
# ------------------------------------------------------------------------------

# $(1) report, $(2) log; the layout comes as DB=... or as DEF=... with its views
own_utilization_session = REPORT=$(1) UTILIZATION_LIMIT=$(OWN_UTILIZATION_LIMIT) \
    $(LAYOUT) -log $(2) scripts/utilization.tcl > /dev/null

check-utilization: $(OWN_INPUTS)/sgdma_slice/8_route.odb
	@mkdir -p $(call own_dir,sgdma_slice)
	@report=$(call own_dir,sgdma_slice)/utilization.txt; log=$(call own_dir,sgdma_slice)/utilization.log; rm -f $$report; \
	  DB=$< $(call own_utilization_session,$$report,$$log); status=$$?; \
	  cat $$report 2>/dev/null || { echo "did not run, see $$log"; status=1; }; \
	  exit $$status

# ------------------------------------------------------------------------------
# Workload activity
# ------------------------------------------------------------------------------

# The simulator dumps the whole design over the workload window, and each
# level's copy is renamed onto its final netlist's pins. The slices see the
# same traffic on other ports, so every copy is kept and the slice is judged
# at the one that draws most.

OWN_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
own_dump    = $(ACTIVITY_DIR)/$(1).vcd

own.sgdma_slice.activity := $(foreach copy,$(OWN_SLICES),$(copy) $(call own_dump,$(copy)))
own.sgdma_top.activity   := top $(call own_dump,top)

$(foreach copy,$(OWN_SLICES) top,$(call own_dump,$(copy))) &: $(ACTIVITY_VCD) scripts/activity/netlist_vcd.py \
    $(OWN_INPUTS)/sgdma_slice/final.v $(OWN_INPUTS)/sgdma_top/final.v
	python3 scripts/activity/netlist_vcd.py --vcd $(ACTIVITY_VCD) --liberty $(own.sgdma_top.typ) \
	    $(foreach copy,$(OWN_SLICES),--level $(ACTIVITY_SCOPE).$(copy) $(OWN_INPUTS)/sgdma_slice/final.v sgdma_slice $(call own_dump,$(copy))) \
	    --level $(ACTIVITY_SCOPE) $(OWN_INPUTS)/sgdma_top/final.v sgdma_top $(call own_dump,top)
	@for copy in $(OWN_SLICES) top; do grep -E '^(scope|registers|ports)' $(ACTIVITY_DIR)/$$copy.vcd.summary | tr '\n' ' '; echo; done

# ------------------------------------------------------------------------------
# Supply current density and static drop
# ------------------------------------------------------------------------------

# $(1) level, $(2) script, $(3) report, $(4) log, $(5) folder of the grid's files
own_supply_session = DB=$(OWN_INPUTS)/$(1)/8_route.odb TECH_LEF=$(TECH_LEF) LIBS="$(own.$(1).typ)" \
    SPEF=$(call own_dir,$(1))/$(1).spef SDCS="$(call own_sdcs,$(1),func)" \
    ACTIVITY="$(own.$(1).activity)" SOURCES="$(own.$(1).sources)" \
    SUPPLY_VOLTAGE=$(OWN_SUPPLY_VOLTAGE) POWER_SCALE=$(OWN_POWER_SCALE) OUTPUT_DIR=$(5) REPORT=$(3) \
    $(if $(filter sgdma_top,$(1)),BLOCK_POWER="sgdma_slice $(call own_dir,sgdma_slice)/$(basename $(notdir $(2)))/power.txt") \
    LIMIT_SHARE=$(OWN_LIMIT_SHARE) LOWER_REPORT=$(own.$(1).lower_ir) \
    LEVEL_LIMIT_PCT=$(OWN_LEVEL_DROP_PCT) TOTAL_LIMIT_PCT=$(OWN_TOTAL_DROP_PCT) \
    $(LAYOUT) -log $(4) $(2) > /dev/null

# The top draws each slice's power as measured at the slice, so the slice
# runs first
own_supply_inputs = $(call own_spefs,$(OWN_LEVELS)) $(foreach level,$(OWN_LEVELS),$(OWN_INPUTS)/$(level)/8_route.odb) \
    $(foreach level,$(OWN_LEVELS),$(filter %.vcd,$(own.$(level).activity))) \
    $(if $(filter sgdma_top,$(OWN_LEVELS)),$(OWN_INPUTS)/sgdma_slice/views/sgdma_slice_typ.lib)

define own_supply_check
check-$(1): $(own_supply_inputs)
	@status=0; \
	for level in $(filter sgdma_slice,$(OWN_LEVELS)) $(filter-out sgdma_slice,$(OWN_LEVELS)); do \
	    dir=$(OWN_OUTPUTS)/$$$$level/own; mkdir -p $$$$dir; report=$$$$dir/$(2).txt; log=$$$$dir/$(2).log; rm -f $$$$report; \
	    case $$$$level in \
	    sgdma_slice) $(call own_supply_session,sgdma_slice,scripts/$(2).tcl,$$$$report,$$$$log,$$$$dir/$(2)) || status=1 ;; \
	    sgdma_top)   $(call own_supply_session,sgdma_top,scripts/$(2).tcl,$$$$report,$$$$log,$$$$dir/$(2)) || status=1 ;; \
	    *)           echo "no level $$$$level"; status=1 ;; \
	    esac; \
	    echo "$$$$level:"; cat $$$$report 2>/dev/null || { echo "did not run, see $$$$log"; status=1; }; \
	done; \
	exit $$$$status
endef

$(eval $(call own_supply_check,supply-em,supply_em))
$(eval $(call own_supply_check,supply-ir,supply_ir))

check-own-layout: check-flat-timing check-clock-spread check-utilization check-supply-em check-supply-ir \
    check-antenna-strict

# ------------------------------------------------------------------------------
# Strict antenna rules on the top's merged GDS
# ------------------------------------------------------------------------------

# The slice's abstract carries no antenna figures, and the kit's deck counts
# a driver's diffusion that only a higher metal joins, so neither the
# router's check nor the sign-off DRC sees a gate at a slice's edge that is
# unprotected while its lower metals are etched. A run-time copy of the
# kit's deck judges each layer on the net as built up to it
# (scripts/antenna/strict_deck.py). The top's GDS holds the four slices.
OWN_ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
OWN_ANTENNA_THREADS  ?= 4

# $(1) GDS, $(2) top cell, $(3) output folder and name stem. The deck takes a
# relative report path from the GDS's folder, so both paths are made whole.
own_antenna_run = python3 scripts/antenna/strict_deck.py $(OWN_ANTENNA_KIT_DECK) $(3)_deck.drc > /dev/null \
    && { klayout -b -r $(3)_deck.drc -rd input=$$(realpath $(1)) -rd topcell=$(2) -rd report=$$(realpath -m $(3).lyrdb) \
         -rd threads=$(OWN_ANTENNA_THREADS) -rd run_mode=deep > $(3).log 2>&1; \
         python3 scripts/antenna/strict_report.py $(3).lyrdb $(3).log $(2) $(3).txt > /dev/null; }

check-antenna-strict: $(OWN_INPUTS)/sgdma_top/final.gds scripts/antenna/strict_deck.py scripts/antenna/strict_report.py
	@mkdir -p $(call own_dir,sgdma_top)
	@stem=$(call own_dir,sgdma_top)/antenna_strict; rm -f $$stem.txt $$stem.lyrdb; \
	  $(call own_antenna_run,$<,sgdma_top,$${stem}); status=$$?; \
	  echo "sgdma_top:"; cat $$stem.txt 2>/dev/null || { echo "did not run, see $$stem.log"; status=1; }; \
	  exit $$status

# ------------------------------------------------------------------------------
# Each check on its bad case
# ------------------------------------------------------------------------------

# A case passes when the check exits 1 and its report holds every line of
# the case's expected.txt, as a pattern. Cases on the slice read the routed
# slice; the others carry a small layout of their own.
OWN_CASES := tests/cases
OWN_TESTS ?= $(OWN_OUTPUTS)/own_tests

define own_expect
	status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$(1): exit $$status, not 1"; exit 1; fi; \
	  if [ ! -s $(OWN_CASES)/$(1)/expected.txt ]; then echo "$(1): no expected.txt"; exit 1; fi; \
	  while IFS= read -r pattern; do \
	      grep -Eq -- "$$pattern" $(2) || { echo "$(1): no line matches '$$pattern' in $(2)"; exit 1; }; \
	  done < $(OWN_CASES)/$(1)/expected.txt; \
	  echo "$(1): fails as expected"
endef

check-flat-timing-test: $(call own_spefs,sgdma_slice) $(own.sgdma_slice.netlists)
	@mkdir -p $(OWN_TESTS)
	@CORNER=slow $(call own_flat_session,sgdma_slice,func,$(call own_libs,SLOW),$(OWN_TESTS)/flat_timing_bad.txt,$(OWN_TESTS)/flat_timing_bad.log,$(OWN_CASES)/flat_timing_bad/uncertainty.sdc); \
	  $(call own_expect,flat_timing_bad,$(OWN_TESTS)/flat_timing_bad.txt)

check-clock-spread-test: $(call own_spefs,sgdma_slice) $(own.sgdma_slice.netlists)
	@mkdir -p $(OWN_TESTS)
	@$(call own_spread_session,sgdma_slice,$(OWN_TESTS)/clock_spread_bad.txt,$(OWN_TESTS)/clock_spread_bad.log,$(OWN_CASES)/clock_spread_bad/latency.sdc); \
	  $(call own_expect,clock_spread_bad,$(OWN_TESTS)/clock_spread_bad.txt)

check-utilization-test:
	@mkdir -p $(OWN_TESTS)
	@TECH_LEF=$(TECH_LEF) CELL_LEFS=$(CELL_LEF) DEF=$(OWN_CASES)/utilization_bad/crowded.def \
	  $(call own_utilization_session,$(OWN_TESTS)/utilization_bad.txt,$(OWN_TESTS)/utilization_bad.log); \
	  $(call own_expect,utilization_bad,$(OWN_TESTS)/utilization_bad.txt)

# $(1) script, $(2) case
own_supply_case = TECH_LEF=$(TECH_LEF) CELL_LEFS=$(CELL_LEF) DEF=$(OWN_CASES)/$(2)/rail.def \
    LIBS="$(call CELL_LIB,$(CELL_TYP))" INSTANCE_POWER=$(OWN_CASES)/$(2)/power.txt SOURCES="pins Metal2 60" \
    SUPPLY_VOLTAGE=$(OWN_SUPPLY_VOLTAGE) POWER_SCALE=$(OWN_POWER_SCALE) LIMIT_SHARE=$(OWN_LIMIT_SHARE) \
    LEVEL_LIMIT_PCT=$(OWN_LEVEL_DROP_PCT) TOTAL_LIMIT_PCT=$(OWN_TOTAL_DROP_PCT) \
    OUTPUT_DIR=$(OWN_TESTS)/$(2) REPORT=$(OWN_TESTS)/$(2).txt \
    $(LAYOUT) -log $(OWN_TESTS)/$(2).log scripts/$(1).tcl > /dev/null

check-supply-em-test:
	@mkdir -p $(OWN_TESTS)
	@$(call own_supply_case,supply_em,supply_em_bad); \
	  $(call own_expect,supply_em_bad,$(OWN_TESTS)/supply_em_bad.txt)

check-supply-ir-test:
	@mkdir -p $(OWN_TESTS)
	@$(call own_supply_case,supply_ir,supply_ir_bad); \
	  $(call own_expect,supply_ir_bad,$(OWN_TESTS)/supply_ir_bad.txt)

check-antenna-strict-test: scripts/antenna/strict_deck.py scripts/antenna/strict_report.py
	@mkdir -p $(OWN_TESTS)
	@python3 $(OWN_CASES)/antenna_bad/make_gds.py $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(OWN_TESTS)/antenna_bad.gds > /dev/null \
	  && $(call own_antenna_run,$(OWN_TESTS)/antenna_bad.gds,antenna_bad,$(OWN_TESTS)/antenna_bad); \
	  $(call own_expect,antenna_bad,$(OWN_TESTS)/antenna_bad.txt)

own-layout-tests: check-flat-timing-test check-clock-spread-test check-utilization-test \
    check-supply-em-test check-supply-ir-test check-antenna-strict-test
