# ==============================================================================
# handoff_layout.tcl
# Hand-off netlists, abstract and parasitics of a routed level
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $::env(IN_DB)

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Filler cells hold no devices and join no net, so neither netlist lists them
write_verilog -remove_cells $fill_cells $::env(OUT_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(OUT_NETLIST_PG)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer that the level routes is closed over the die, so only the pins
# and the supply pins stay open to the level above
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)

# ------------------------------------------------------------------------------
# Nominal parasitics
# ------------------------------------------------------------------------------

# Extraction takes the cut resistances of the technology LEF, as sign-off
# does
restore_cut_resistance

extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(OUT_SPEF)
