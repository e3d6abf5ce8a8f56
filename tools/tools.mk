# ==============================================================================
# tools.mk
# Tool commands and options for the flow
# ==============================================================================

THREADS      ?= 8

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH        := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_REF    := gatesyn ref

# A constraint that synthesis could not run is only a warning there; the flow
# stops on it
SYNTH_LOG_CHECK = ! grep -n 'SDC-002' $(1)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The router takes OpenROAD's Tcl. A script that stops on an error exits 1.
LAYOUT       := laypnr -threads $(THREADS) -no_splash -no_init -exit

# Settings of the router's own, sourced by the layout stages
LAYOUT_HOOKS := tools/layout_hooks.tcl

# The router draws no pictures: the open viewer reads the DEF it writes
PICTURE      := QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -no_init -exit

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQCHECK      := eqcheck
EQCHECK_WALL := 3000

# A netlist against its RTL, with scan_en held at 0 and the chain outputs off
# both. eqcheck refuses a path through a link, so $(1) is the real folder.
# $(1) folder, $(2) top, $(3) netlist, $(4) sources, $(5) libraries,
# $(6) clocks, $(7) stages of synthesis, $(8) black boxes
define EQUIVALENCE
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_REF) --top $(2) $(foreach lib,$(5),--lib $(lib)) $(foreach box,$(8),--blackbox $(box)) \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(4) > $(1)/reference.log 2>&1
	EQCHECK_WALL=$(EQCHECK_WALL) tclsh tools/eqcheck.tcl $(1) $(2) $(3) $(7) "$(6)" scan_out scan_en=0 "$(5)"
	cd $(1) && $(EQCHECK) --config job.yaml
endef
