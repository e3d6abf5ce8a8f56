# ==============================================================================
# handoff.mk
# Hand-off views of both levels and their read-back check
# ==============================================================================

.PHONY: handoff handoff-views check-handoff check-handoff-test

HANDOFF          ?= $(BUILD)/handoff
HANDOFF_THREADS  ?= 4
HANDOFF_LEVELS   := sgdma_slice sgdma_top
HANDOFF_MODES    := func shift mbist capture
HANDOFF_CORNERS  := slow typ fast

handoff_dir = $(HANDOFF)/$(1)

# ------------------------------------------------------------------------------
# Parasitic corners
# ------------------------------------------------------------------------------

# The kit's extraction rules are nominal. Sign-off takes maximum and minimum
# RC as the nominal capacitance times 1.12 and 0.88, with the resistance
# unchanged, and the same is done here.
HANDOFF_RULES   := $(RULES_NOMINAL)
handoff.rc.slow := $(RC_MAX_FACTOR)
handoff.rc.fast := $(RC_MIN_FACTOR)

# ------------------------------------------------------------------------------
# Views by level and corner
# ------------------------------------------------------------------------------

# The top reads the slice's hand-off views, never the build's
handoff_libs = $(filter-out $(SLICE)/%,$($(1).$(2))) \
    $(if $(filter sgdma_top,$(1)),$(call handoff_dir,sgdma_slice)/sgdma_slice_$(2).lib)

# The slice's view is written as the top's build reads it, from the flow's
# constraints with no drivers on the pins. The top's is written from its
# functional mode, without the driving cells.
handoff.sgdma_slice.view_sdcs := $(SDC_SLICE)
handoff.sgdma_top.view_sdcs   := $(call handoff_dir,sgdma_top)/work/sgdma_top_views.sdc

# Layers that each abstract closes
handoff.sgdma_slice.layers := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
handoff.sgdma_top.layers   := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

handoff_files = $(addprefix $(call handoff_dir,$(1))/$(1), .gds .lef .v _pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# ------------------------------------------------------------------------------
# Views of one level
# ------------------------------------------------------------------------------

# $(1) level
define handoff_level

# The final GDS already holds the kit's cells and memories, and the top's
# holds the slice's own layout
$(call handoff_dir,$(1))/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# Netlists, abstract and nominal parasitics from the routed database
$(call handoff_dir,$(1))/$(1).v $(call handoff_dir,$(1))/$(1)_pg.v $(call handoff_dir,$(1))/$(1).lef \
    $(call handoff_dir,$(1))/$(1)_typ.spef &: $(BUILD)/$(1)/8_route.odb flow/handoff_layout.tcl
	@mkdir -p $(call handoff_dir,$(1))/logs
	$(call layout_env,$(1)) THREADS=$(HANDOFF_THREADS) IN_DB=$(BUILD)/$(1)/8_route.odb RULES=$(HANDOFF_RULES) \
	  OUT_NETLIST=$(call handoff_dir,$(1))/$(1).v OUT_NETLIST_PG=$(call handoff_dir,$(1))/$(1)_pg.v \
	  OUT_LEF=$(call handoff_dir,$(1))/$(1).lef OUT_SPEF=$(call handoff_dir,$(1))/$(1)_typ.spef \
	  $(LAYOUT) -log $(call handoff_dir,$(1))/logs/layout.log flow/handoff_layout.tcl > /dev/null \
	  || { tail -30 $(call handoff_dir,$(1))/logs/layout.log; exit 1; }

$(call handoff_dir,$(1))/$(1)_slow.spef: $(call handoff_dir,$(1))/$(1)_typ.spef flow/scale_spef.tcl
	tclsh flow/scale_spef.tcl $$< $(handoff.rc.slow) $$@

$(call handoff_dir,$(1))/$(1)_fast.spef: $(call handoff_dir,$(1))/$(1)_typ.spef flow/scale_spef.tcl
	tclsh flow/scale_spef.tcl $$< $(handoff.rc.fast) $$@

endef

# $(1) level, $(2) mode. Each mode is written in a session with all three
# corners and their parasitics.
define handoff_sdc
$(call handoff_dir,$(1))/$(1)_$(2).sdc: $(BUILD)/$(1)/8_route.odb constraints/$(1)_$(2).sdc constraints/$(1).sdc \
    flow/handoff_sdc.tcl $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_dir,$(1))/$(1)_$(corner).spef \
    $(filter $(HANDOFF)/%,$(call handoff_libs,$(1),$(corner))))
	THREADS=$(HANDOFF_THREADS) IN_DB=$(BUILD)/$(1)/8_route.odb \
	  LIBS_SLOW="$(call handoff_libs,$(1),slow)" LIBS_TYP="$(call handoff_libs,$(1),typ)" \
	  LIBS_FAST="$(call handoff_libs,$(1),fast)" \
	  SPEF_SLOW=$(call handoff_dir,$(1))/$(1)_slow.spef SPEF_TYP=$(call handoff_dir,$(1))/$(1)_typ.spef \
	  SPEF_FAST=$(call handoff_dir,$(1))/$(1)_fast.spef \
	  SDCS="constraints/$(1)_$(2).sdc constraints/$(1).sdc" OUT_SDC=$$@ \
	  $(LAYOUT) -log $(call handoff_dir,$(1))/logs/sdc_$(2).log flow/handoff_sdc.tcl > /dev/null \
	  || { tail -30 $(call handoff_dir,$(1))/logs/sdc_$(2).log; exit 1; }
endef

# $(1) level, $(2) corner. One session for each corner: with several
# corners loaded, every view would take the slow corner's clock-to-output.
define handoff_liberty
$(call handoff_dir,$(1))/$(1)_$(2).lib: $(BUILD)/$(1)/8_route.odb $(call handoff_dir,$(1))/$(1)_$(2).spef \
    $(handoff.$(1).view_sdcs) flow/handoff_liberty.tcl $(filter $(HANDOFF)/%,$(call handoff_libs,$(1),$(2)))
	$(call layout_env,$(1)) THREADS=$(HANDOFF_THREADS) CORNER=$(2) LIBS_CORNER="$(call handoff_libs,$(1),$(2))" \
	  IN_DB=$(BUILD)/$(1)/8_route.odb SPEF=$(call handoff_dir,$(1))/$(1)_$(2).spef \
	  VIEW_SDCS="$(handoff.$(1).view_sdcs)" LIBRARY=$(1)_$(2) OUT_LIB=$$@ \
	  $(LAYOUT) -log $(call handoff_dir,$(1))/logs/liberty_$(2).log flow/handoff_liberty.tcl > /dev/null \
	  || { tail -30 $(call handoff_dir,$(1))/logs/liberty_$(2).log; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(level),$(corner)))))

# The top's view constraints: its functional mode as handed off, without the
# driving cells, which would count into every arc
$(call handoff_dir,sgdma_top)/work/sgdma_top_views.sdc: $(call handoff_dir,sgdma_top)/sgdma_top_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# ------------------------------------------------------------------------------
# Read-back check
# ------------------------------------------------------------------------------

# Every view is read back and held against the netlist: its ports against the
# abstract's and the timing views' pins, the timing arcs at the three
# corners, the parasitics at each corner, each mode's constraints read with
# no warning, and the GDS against the abstract and the netlist's cells.
HANDOFF_CHECKS := $(wildcard scripts/handoff/*.tcl) scripts/handoff/check_gds.py

# $(1) level, $(2) folder of the views, $(3) report. The report's last line
# is PASS or FAIL.
handoff_check = dir=$(2); work=$$dir/work; mkdir -p $$work; rm -f $(3); status=0; \
    LEVEL=$(1) THREADS=$(HANDOFF_THREADS) NETLIST=$$dir/$(1).v NETLIST_PG=$$dir/$(1)_pg.v \
      LIBS_SLOW="$(call handoff_libs,$(1),slow)" LIBS_TYP="$(call handoff_libs,$(1),typ)" \
      LIBS_FAST="$(call handoff_libs,$(1),fast)" SPEF_STEM=$$dir/$(1) RC_SLOW=$(handoff.rc.slow) \
      RC_FAST=$(handoff.rc.fast) PORTS=$$work/ports.txt REPORT=$(3) \
      $(LAYOUT) -log $$work/check_netlist.log scripts/handoff/check_netlist.tcl > /dev/null || status=1; \
    for mode in $(HANDOFF_MODES); do \
      LEVEL=$(1) MODE=$$mode THREADS=$(HANDOFF_THREADS) NETLIST=$$dir/$(1).v SDC=$$dir/$(1)_$$mode.sdc \
        LIBS_SLOW="$(call handoff_libs,$(1),slow)" LIBS_TYP="$(call handoff_libs,$(1),typ)" \
        LIBS_FAST="$(call handoff_libs,$(1),fast)" REPORT=$(3) \
        $(LAYOUT) -log $$work/check_sdc_$$mode.log scripts/handoff/check_sdc.tcl > /dev/null || status=1; \
    done; \
    for corner in $(HANDOFF_CORNERS); do \
      LEVEL=$(1) THREADS=$(HANDOFF_THREADS) CORNER=$$corner LIBERTY=$$dir/$(1)_$$corner.lib PORTS=$$work/ports.txt \
        ARCS=$$work/arcs_$$corner.txt REPORT=$(3) \
        $(LAYOUT) -log $$work/check_liberty_$$corner.log scripts/handoff/check_liberty.tcl > /dev/null || status=1; \
    done; \
    LEVEL=$(1) CORNERS="$(HANDOFF_CORNERS)" ARCS_STEM=$$work/arcs REPORT=$(3) \
      tclsh scripts/handoff/check_arcs.tcl > $$work/check_arcs.log 2>&1 || status=1; \
    LEVEL=$(1) THREADS=$(HANDOFF_THREADS) TECH_LEF=$(TECH_LEF) LEF=$$dir/$(1).lef PORTS=$$work/ports.txt \
      LAYERS="$(handoff.$(1).layers)" REPORT=$(3) \
      $(LAYOUT) -log $$work/check_lef.log scripts/handoff/check_lef.tcl > /dev/null || status=1; \
    klayout -b -zz -r scripts/handoff/check_gds.py -rd gds=$$dir/$(1).gds -rd lef=$$dir/$(1).lef \
      -rd netlist=$$dir/$(1).v -rd top=$(1) -rd report=$(3) > $$work/check_gds.log 2>&1 || status=1; \
    if [ $$status -eq 0 ] && ! grep -q ' FAIL$$' $(3); then echo PASS >> $(3); else echo FAIL >> $(3); status=1; fi; \
    cat $(3)

$(call handoff_dir,sgdma_slice)/check.txt: $(call handoff_files,sgdma_slice) $(HANDOFF_CHECKS)
	@$(call handoff_check,sgdma_slice,$(call handoff_dir,sgdma_slice),$@.new); \
	  if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

$(call handoff_dir,sgdma_top)/check.txt: $(call handoff_files,sgdma_top) $(call handoff_files,sgdma_slice) \
    $(HANDOFF_CHECKS)
	@$(call handoff_check,sgdma_top,$(call handoff_dir,sgdma_top),$@.new); \
	  if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

check-handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_dir,$(level))/check.txt)

# One session at a time: the top's database alone takes about 1 GB in a
# session, and its sessions read the slice's views
handoff:
	@$(MAKE) --no-print-directory -j1 handoff-views check-handoff

# ------------------------------------------------------------------------------
# The check on its bad case
# ------------------------------------------------------------------------------

# A copy of the slice's views in which every item but the netlist's link has
# a fault (tests/cases/handoff_bad/break_views.tcl lists them), and the slow
# view and the mbist and capture constraints are left intact
check-handoff-test: $(call handoff_files,sgdma_slice) $(HANDOFF_CHECKS)
	@mkdir -p $(OWN_TESTS)/handoff_bad
	@tclsh $(OWN_CASES)/handoff_bad/break_views.tcl $(call handoff_dir,sgdma_slice) $(OWN_TESTS)/handoff_bad \
	    $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  || { echo "handoff_bad: the bad case was not made"; exit 1; }; \
	  { $(call handoff_check,sgdma_slice,$(OWN_TESTS)/handoff_bad,$(OWN_TESTS)/handoff_bad.txt); (exit $$status); }; \
	  $(call own_expect,handoff_bad,$(OWN_TESTS)/handoff_bad.txt)
