# ==============================================================================
# write_spef.tcl
# Parasitics of a routed level from its database
# ==============================================================================

source $::env(FLOW_DIR)/cut_resistance.tcl

read_db $::env(DB)
restore_cut_resistance
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
