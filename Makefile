# ==============================================================================
# Makefile
# Synthesis, layout and checks of both levels
# ==============================================================================

include tools/tools.mk
-include tools/sim.mk

.DEFAULT_GOAL := layout
.DELETE_ON_ERROR:
.PHONY: FORCE layout slice top ci early-defs equivalence views pictures clean-layout timing-correlation

BUILD     ?= build
FLOW      := flow
LEVELS    := sgdma_slice sgdma_top
SLICE     := $(BUILD)/sgdma_slice
TOP       := $(BUILD)/sgdma_top

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

# Cell views as the sign-off command reads them: the flow platform's copy of the
# kit. Memories come from the kit's SRAM folder.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF     := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB     = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib
SRAM_LEF     = $(SRAM_DIR)/lef/$(1).lef
SRAM_LIB     = $(SRAM_DIR)/lib/$(1)_$(2).lib

# Liberty corner names of cells and memories
CELL_SLOW    := slow_1p08V_125C
CELL_TYP     := typ_1p20V_25C
CELL_FAST    := fast_1p32V_m40C
SRAM_SLOW    := slow_1p08V_125C
SRAM_TYP     := typ_1p20V_25C
SRAM_FAST    := fast_1p32V_m55C

# Extraction rules at sign-off's RC corners: the kit's rules are nominal, and
# sign-off reads the slow corner with capacitance times 1.12 and the fast one
# times 0.88
RULES_NOMINAL := $(PLATFORM_DIR)/rcx_patterns.rules
RULES_MAX     := $(BUILD)/rules/rcx_max.rules
RULES_MIN     := $(BUILD)/rules/rcx_min.rules
RC_MAX_FACTOR := 1.12
RC_MIN_FACTOR := 0.88

SLICE_SRAMS  := RM_IHPSG13_2P_256x32_c2_bm_bist
TOP_SRAMS    := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

RTL_COMMON   := rtl/common/sgdma_pkg.sv $(filter-out rtl/common/sgdma_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_SLICE    ?= $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP      := $(sort $(wildcard rtl/top/*.sv))

# Flow constraints, with test_mode and scan_en free
SDC_SLICE    := constraints/sgdma_slice.sdc
SDC_TOP      := constraints/sgdma_top.sdc

# ------------------------------------------------------------------------------
# Per-level settings
# ------------------------------------------------------------------------------

sgdma_slice.sources  := $(RTL_COMMON) $(RTL_SLICE)
sgdma_slice.boxes    :=
sgdma_slice.sdc      := $(SDC_SLICE)
sgdma_slice.lefs     := $(CELL_LEF) $(foreach m,$(SLICE_SRAMS),$(call SRAM_LEF,$(m)))
sgdma_slice.slow     := $(call CELL_LIB,$(CELL_SLOW)) $(foreach m,$(SLICE_SRAMS),$(call SRAM_LIB,$(m),$(SRAM_SLOW)))
sgdma_slice.typ      := $(call CELL_LIB,$(CELL_TYP)) $(foreach m,$(SLICE_SRAMS),$(call SRAM_LIB,$(m),$(SRAM_TYP)))
sgdma_slice.fast     := $(call CELL_LIB,$(CELL_FAST)) $(foreach m,$(SLICE_SRAMS),$(call SRAM_LIB,$(m),$(SRAM_FAST)))

# The top reads the slice as a black box in synthesis and as its placed views in layout
sgdma_top.sources    := $(RTL_COMMON) $(RTL_TOP) rtl/slice/sgdma_slice.sv
sgdma_top.boxes      := sgdma_slice
sgdma_top.sdc        := $(SDC_TOP)
sgdma_top.lefs       := $(CELL_LEF) $(foreach m,$(TOP_SRAMS),$(call SRAM_LEF,$(m))) $(SLICE)/views/sgdma_slice.lef
sgdma_top.slow       := $(call CELL_LIB,$(CELL_SLOW)) $(foreach m,$(TOP_SRAMS),$(call SRAM_LIB,$(m),$(SRAM_SLOW))) $(SLICE)/views/sgdma_slice_slow.lib
sgdma_top.typ        := $(call CELL_LIB,$(CELL_TYP)) $(foreach m,$(TOP_SRAMS),$(call SRAM_LIB,$(m),$(SRAM_TYP))) $(SLICE)/views/sgdma_slice_typ.lib
sgdma_top.fast       := $(call CELL_LIB,$(CELL_FAST)) $(foreach m,$(TOP_SRAMS),$(call SRAM_LIB,$(m),$(SRAM_FAST))) $(SLICE)/views/sgdma_slice_fast.lib

# Synthesis sees only the cells and memories, never the slice's views
sgdma_top.synth_libs := $(filter-out $(SLICE)/%,$(sgdma_top.slow))
sgdma_slice.synth_libs := $(sgdma_slice.slow)

# ------------------------------------------------------------------------------
# Content keys
# ------------------------------------------------------------------------------

# A stage depends on a key file that holds the sums of its inputs. The key is
# rewritten only when a sum changes, so a new date alone rebuilds nothing.
# Each make writes its own temporary copy, since make signoff's lanes check
# the same keys at once
define write_key
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new.$$$$ && \
	if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
endef

# Environment of a layout stage: level, stage, input and outputs
layout_env = LEVEL=$(1) THREADS=$(THREADS) FLOW_DIR=$(FLOW) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
    TECH_LEF=$(TECH_LEF) CELL_LEFS="$($(1).lefs)" LIBS_SLOW="$($(1).slow)" LIBS_FAST="$($(1).fast)" \
    SDC=$($(1).sdc) REPORTS=$(BUILD)/$(1)/reports \
    RULES_NOMINAL=$(RULES_NOMINAL) RULES_MAX=$(RULES_MAX) RULES_MIN=$(RULES_MIN)

COMMON_SCRIPTS = $(FLOW)/common.tcl $(FLOW)/cut_resistance.tcl $(FLOW)/checks.tcl $(FLOW)/$(1)/settings.tcl $(wildcard $(FLOW)/$(1)/procs.tcl) $(LAYOUT_HOOKS)

# ------------------------------------------------------------------------------
# Extraction rules by RC corner
# ------------------------------------------------------------------------------

$(RULES_MAX): scripts/corner_rules.py $(RULES_NOMINAL)
	@mkdir -p $(@D)
	python3 scripts/corner_rules.py $(RULES_NOMINAL) $(RC_MAX_FACTOR) $@

$(RULES_MIN): scripts/corner_rules.py $(RULES_NOMINAL)
	@mkdir -p $(@D)
	python3 scripts/corner_rules.py $(RULES_NOMINAL) $(RC_MIN_FACTOR) $@

# ------------------------------------------------------------------------------
# Stage 1: synthesis
# ------------------------------------------------------------------------------

define synthesis
$(BUILD)/$(1)/1_synth.key: $($(1).sources) $($(1).sdc) $(SYNTH_SCRIPT) FORCE
	$$(call write_key,$$@,$($(1).sources) $($(1).sdc) $(SYNTH_SCRIPT) $($(1).synth_libs),$(1) $($(1).boxes))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.key
	@mkdir -p $(BUILD)/$(1)/logs
	@printf '%s\n' $($(1).sources) > $(BUILD)/$(1)/sources.f
	LIBS_SLOW="$($(1).synth_libs)" TECH_LEF=$(TECH_LEF) CELL_LEFS=$(CELL_LEF) \
	  $(SYNTH) $(SYNTH_SCRIPT) $(1) $(BUILD)/$(1) $($(1).sdc) $(BUILD)/$(1)/sources.f "$($(1).boxes)" \
	  > $(BUILD)/$(1)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@$(call SYNTH_LOG_CHECK,$(BUILD)/$(1)/logs/1_synth.log) || { rm -f $$@; exit 1; }
	@cat $(BUILD)/$(1)/reports/synth_area.txt
endef

$(foreach level,$(LEVELS),$(eval $(call synthesis,$(level))))

# ------------------------------------------------------------------------------
# Stages 2 to 6: floorplan, scan swap, power grid, placement, global route
# ------------------------------------------------------------------------------

# $(1) level, $(2) stage, $(3) script, $(4) input, $(5) further outputs,
# $(6) further scripts that the stage sources
define layout_stage
$(BUILD)/$(1)/$(2).key: $(4) $(3) $(6) $(call COMMON_SCRIPTS,$(1)) $($(1).sdc) $(filter $(BUILD)/%,$($(1).lefs) $($(1).slow) $($(1).fast)) FORCE
	$$(call write_key,$$@,$(4) $(3) $(6) $(call COMMON_SCRIPTS,$(1)) $($(1).sdc) $(filter $(BUILD)/%,$($(1).lefs) $($(1).slow) $($(1).fast)),$(5))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key
	@mkdir -p $(BUILD)/$(1)/logs
	$(call layout_env,$(1)) IN_DB=$(4) OUT_DB=$$@ $(5) \
	  $(LAYOUT) -log $(BUILD)/$(1)/logs/$(2).log $(3) > /dev/null \
	  || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

$(eval $(call layout_stage,sgdma_slice,2_floorplan,$(FLOW)/sgdma_slice/floorplan.tcl,$(SLICE)/1_synth.v))
$(eval $(call layout_stage,sgdma_slice,3_scan,$(FLOW)/scan_swap.tcl,$(SLICE)/2_floorplan.odb))
$(eval $(call layout_stage,sgdma_slice,4_pdn,$(FLOW)/sgdma_slice/pdn.tcl,$(SLICE)/3_scan.odb))
$(eval $(call layout_stage,sgdma_slice,5_place,$(FLOW)/place.tcl,$(SLICE)/4_pdn.odb,OUT_DEF=$(SLICE)/5_place.def OUT_NETLIST=$(SLICE)/5_place.v,$(FLOW)/scan_stitch.tcl $(FLOW)/sgdma_slice/regions.tcl))
$(eval $(call layout_stage,sgdma_slice,6_groute,$(FLOW)/global_route.tcl,$(SLICE)/5_place.odb,OUT_DEF=$(SLICE)/6_groute.def))

$(eval $(call layout_stage,sgdma_slice,7_cts,$(FLOW)/cts.tcl,$(SLICE)/5_place.odb))
$(eval $(call layout_stage,sgdma_slice,8_route,$(FLOW)/route.tcl,$(SLICE)/7_cts.odb,,$(RULES_MAX) $(RULES_MIN)))

$(eval $(call layout_stage,sgdma_top,2_floorplan,$(FLOW)/sgdma_top/floorplan.tcl,$(TOP)/1_synth.v))
$(eval $(call layout_stage,sgdma_top,3_scan,$(FLOW)/scan_swap.tcl,$(TOP)/2_floorplan.odb))
$(eval $(call layout_stage,sgdma_top,4_pdn,$(FLOW)/sgdma_top/pdn.tcl,$(TOP)/3_scan.odb))
$(eval $(call layout_stage,sgdma_top,5_place,$(FLOW)/place.tcl,$(TOP)/4_pdn.odb,OUT_DEF=$(TOP)/5_place.def OUT_NETLIST=$(TOP)/5_place.v,$(FLOW)/scan_stitch.tcl))
$(eval $(call layout_stage,sgdma_top,6_groute,$(FLOW)/global_route.tcl,$(TOP)/5_place.odb,OUT_DEF=$(TOP)/6_groute.def))
$(eval $(call layout_stage,sgdma_top,7_cts,$(FLOW)/cts.tcl,$(TOP)/5_place.odb))
$(eval $(call layout_stage,sgdma_top,8_route,$(FLOW)/route.tcl,$(TOP)/7_cts.odb,,$(RULES_MAX) $(RULES_MIN)))

# ------------------------------------------------------------------------------
# Final timing by mode and corner
# ------------------------------------------------------------------------------

# Each mode is timed at each corner in a session of its own, on the final
# layout's parasitics of that corner, as sign-off times it
FINAL_MODES   := func shift mbist capture
FINAL_CORNERS := slow typ fast

# OpenROAD extracts the final layout, as sign-off does
EXTRACTION    := openroad -threads $(THREADS) -no_splash -no_init -exit

final_spefs = $(foreach corner,$(FINAL_CORNERS),$(BUILD)/$(1)/parasitics/final_$(corner).spef)

# $(1) level
define final_parasitics
$(call final_spefs,$(1)) &: $(BUILD)/$(1)/final.def $(FLOW)/final_parasitics.tcl $(FLOW)/cut_resistance.tcl $(RULES_MAX) $(RULES_MIN)
	@mkdir -p $(BUILD)/$(1)/parasitics
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$($(1).lefs)" DEF=$(BUILD)/$(1)/final.def FLOW_DIR=$(FLOW) \
	  RULES_NOMINAL=$(RULES_NOMINAL) RULES_MAX=$(RULES_MAX) RULES_MIN=$(RULES_MIN) SPEF_STEM=$(BUILD)/$(1)/parasitics/final \
	  $(EXTRACTION) -log $(BUILD)/$(1)/logs/final_parasitics.log $(FLOW)/final_parasitics.tcl > /dev/null \
	  || { tail -20 $(BUILD)/$(1)/logs/final_parasitics.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call final_parasitics,$(level))))

# $(1) level, $(2) mode, $(3) corner
define final_timing
$(BUILD)/$(1)/reports/final_timing/$(2)_$(3).txt: $(BUILD)/$(1)/8_route.odb $(BUILD)/$(1)/parasitics/final_$(3).spef \
    $(FLOW)/mode_timing.tcl constraints/$(1)_$(2).sdc $($(1).sdc)
	@mkdir -p $$(@D)
	$(call layout_env,$(1)) CORNER=$(3) LIBS_CORNER="$($(1).$(3))" MODE=$(2) IN_DB=$(BUILD)/$(1)/8_route.odb \
	  SDCS="constraints/$(1)_$(2).sdc $($(1).sdc)" SPEF=$(BUILD)/$(1)/parasitics/final_$(3).spef REPORT=$$@ \
	  $(LAYOUT) -log $(BUILD)/$(1)/logs/final_timing_$(2)_$(3).log $(FLOW)/mode_timing.tcl > /dev/null \
	  || { tail -20 $(BUILD)/$(1)/logs/final_timing_$(2)_$(3).log; exit 1; }
endef

$(foreach level,$(LEVELS),$(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),\
  $(eval $(call final_timing,$(level),$(mode),$(corner))))))

final_timing_reports = $(foreach mode,$(FINAL_MODES),$(foreach corner,$(FINAL_CORNERS),$(BUILD)/$(1)/reports/final_timing/$(mode)_$(corner).txt))

# The flow's final slack against the last sign-off run of each level
timing-correlation: $(call final_timing_reports,sgdma_slice) $(call final_timing_reports,sgdma_top)
	@for level in $(LEVELS); do \
	    echo "$$level:"; \
	    python3 scripts/timing_correlation.py $(BUILD)/$$level/reports/final_timing \
	      $(BUILD)/signoff/$$level/report.json || exit 1; \
	done

# ------------------------------------------------------------------------------
# Final layout: the files that sign-off reads
# ------------------------------------------------------------------------------

sgdma_slice.gds := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(SLICE_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(m).gds)
sgdma_top.gds   := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(TOP_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(m).gds) $(SLICE)/final.gds

# KLayout merges the cells' and blocks' layouts into the final DEF
GDS_MERGE := klayout -b -zz -r $(FLOW)/gds_merge.py

# $(1) level
define final_layout
$(BUILD)/$(1)/final.key: $(BUILD)/$(1)/8_route.odb $(FLOW)/finish.tcl $(FLOW)/gds_merge.py $(call COMMON_SCRIPTS,$(1)) $(filter $(BUILD)/%,$($(1).gds) $($(1).lefs)) FORCE
	$$(call write_key,$$@,$(BUILD)/$(1)/8_route.odb $(FLOW)/finish.tcl $(FLOW)/gds_merge.py $(call COMMON_SCRIPTS,$(1)) $(filter $(BUILD)/%,$($(1).gds) $($(1).lefs)),final)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.key
	$(call layout_env,$(1)) IN_DB=$(BUILD)/$(1)/8_route.odb OUT_DEF=$(BUILD)/$(1)/final.def \
	  OUT_NETLIST=$(BUILD)/$(1)/final.v OUT_NETLIST_SIM=$(BUILD)/$(1)/final_sim.v \
	  $(LAYOUT) -log $(BUILD)/$(1)/logs/final.log $(FLOW)/finish.tcl > /dev/null \
	  || { tail -30 $(BUILD)/$(1)/logs/final.log; exit 1; }
	$(GDS_MERGE) -rd def_file=$(BUILD)/$(1)/final.def -rd out=$$@ -rd top=$(1) \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(TECH_LEF) $($(1).lefs)" -rd gds="$($(1).gds)" \
	  > $(BUILD)/$(1)/logs/gds_merge.log 2>&1 || { rm -f $$@; tail -30 $(BUILD)/$(1)/logs/gds_merge.log; exit 1; }

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final_sim.v: $(BUILD)/$(1)/final.gds ;

# Sign-off's synthesized netlist: synthesis's own, before scan
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/1_synth.v
	cp $$< $$@
endef

$(foreach level,$(LEVELS),$(eval $(call final_layout,$(level))))

# The DEF and netlist come with their database
%/5_place.def %/5_place.v: %/5_place.odb ;
%/6_groute.def: %/6_groute.odb ;

# ------------------------------------------------------------------------------
# Slice views for the top
# ------------------------------------------------------------------------------

# One session per corner: with several corners loaded, every view would take
# the slow corner's clock-to-output.
define slice_view
$(SLICE)/views/$(1).key: $(SLICE)/8_route.odb $(FLOW)/abstract.tcl $(call COMMON_SCRIPTS,sgdma_slice) $(SDC_SLICE) $(RULES_MAX) $(RULES_MIN) FORCE
	$$(call write_key,$$@,$(SLICE)/8_route.odb $(FLOW)/abstract.tcl $(call COMMON_SCRIPTS,sgdma_slice) $(SDC_SLICE) $(sgdma_slice.$(1)) $(RULES_MAX) $(RULES_MIN),$(1))

$(SLICE)/views/sgdma_slice_$(1).lib: $(SLICE)/views/$(1).key
	$(call layout_env,sgdma_slice) CORNER=$(1) LIBS_CORNER="$(sgdma_slice.$(1))" IN_DB=$(SLICE)/8_route.odb \
	  VIEWS=$(SLICE)/views $(LAYOUT) -log $(SLICE)/logs/views_$(1).log $(FLOW)/abstract.tcl > /dev/null \
	  || { tail -30 $(SLICE)/logs/views_$(1).log; exit 1; }
endef

$(foreach corner,slow typ fast,$(eval $(call slice_view,$(corner))))

# The abstract is written in the slow corner's session
$(SLICE)/views/sgdma_slice.lef: $(SLICE)/views/sgdma_slice_slow.lib ;

views: $(SLICE)/views/sgdma_slice.lef $(SLICE)/views/sgdma_slice_typ.lib $(SLICE)/views/sgdma_slice_fast.lib

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# $(1) level, $(2) DEF, $(3) picture, $(4) kind (layout or congestion)
define picture
$(3): $(2) $(FLOW)/picture.tcl
	@mkdir -p $$(@D)
	DEF=$(2) PICTURE=$$@ KIND=$(4) TECH_LEF=$(TECH_LEF) CELL_LEFS="$($(1).lefs)" \
	  CONGESTION=$(BUILD)/$(1)/reports/6_groute_congestion.rpt \
	  $(PICTURE) -log $(BUILD)/$(1)/logs/picture_$(4).log $(FLOW)/picture.tcl > /dev/null
endef

$(eval $(call picture,sgdma_slice,$(SLICE)/5_place.def,$(SLICE)/pictures/placed.png,layout))
$(eval $(call picture,sgdma_slice,$(SLICE)/6_groute.def,$(SLICE)/pictures/congestion.png,congestion))
$(eval $(call picture,sgdma_top,$(TOP)/5_place.def,$(TOP)/pictures/placed.png,layout))
$(eval $(call picture,sgdma_top,$(TOP)/6_groute.def,$(TOP)/pictures/congestion.png,congestion))
$(eval $(call picture,sgdma_slice,$(SLICE)/final.def,$(SLICE)/pictures/routed.png,layout))
$(eval $(call picture,sgdma_top,$(TOP)/final.def,$(TOP)/pictures/routed.png,layout))
pictures: $(SLICE)/pictures/routed.png $(TOP)/pictures/routed.png $(SLICE)/pictures/placed.png $(SLICE)/pictures/congestion.png $(TOP)/pictures/placed.png $(TOP)/pictures/congestion.png

# The README's picture: the placed slice at 2 um a pixel, committed in runs/
runs/sgdma_slice_placed.png: $(SLICE)/5_place.def $(FLOW)/picture.tcl
	DEF=$< PICTURE=$@ KIND=layout PICTURE_RESOLUTION=2 TECH_LEF=$(TECH_LEF) CELL_LEFS="$(sgdma_slice.lefs)" \
	  $(PICTURE) -log $(BUILD)/sgdma_slice/logs/picture_readme.log $(FLOW)/picture.tcl > /dev/null

# The routed top for the README, at 8 um a pixel
runs/sgdma_top_routed.png: $(TOP)/final.def $(FLOW)/picture.tcl
	DEF=$< PICTURE=$@ KIND=layout PICTURE_RESOLUTION=8 TECH_LEF=$(TECH_LEF) CELL_LEFS="$(sgdma_top.lefs)" \
	  $(PICTURE) -log $(BUILD)/sgdma_top/logs/picture_readme.log $(FLOW)/picture.tcl > /dev/null

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

slice: $(SLICE)/final.gds $(call final_timing_reports,sgdma_slice) $(SLICE)/synth.v $(SLICE)/6_groute.odb $(SLICE)/pictures/placed.png $(SLICE)/pictures/congestion.png
top: views $(TOP)/final.gds $(call final_timing_reports,sgdma_top) $(TOP)/synth.v $(TOP)/6_groute.odb $(TOP)/pictures/placed.png $(TOP)/pictures/congestion.png
layout: slice top

# CI: the slice through global placement. Each stage stops on an unconstrained
# endpoint, a constraint that matches nothing, a macro off the grid or
# overlapping, or a supply pin off its net.
ci: $(SLICE)/5_place.odb

# Placed DEFs for the early sign-off run of each level
early-defs: $(SLICE)/5_place.def $(TOP)/5_place.def

# Equivalence of the CI flow's last netlist with the RTL
REAL_BUILD := $(shell readlink -f $(BUILD))

equivalence: $(SLICE)/5_place.v
	$(call EQUIVALENCE,$(REAL_BUILD)/sgdma_slice/equivalence,sgdma_slice,$(abspath $(SLICE)/5_place.v),$(abspath $(sgdma_slice.sources)),$(sgdma_slice.slow),clk,$(abspath $(SLICE)/stages))

clean-layout:
	rm -rf $(SLICE) $(TOP)

# Checks at every landing, which read the targets above
-include mk/*.mk
