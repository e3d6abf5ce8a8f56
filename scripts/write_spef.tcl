# ==============================================================================
# write_spef.tcl
# Parasitics of a routed level from its database
# ==============================================================================

read_db $::env(DB)
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
