# ==============================================================================
# handoff_liberty.tcl
# Hand-off timing view of a routed level at one corner
# ==============================================================================

# Only this corner's libraries are read: with several corners loaded, every
# view would take the slow corner's clock-to-output
source $::env(FLOW_DIR)/common.tcl

read_db $::env(IN_DB)
read_spef $::env(SPEF)

# The constraints leave out the drivers on the pins, since a driver would
# count into every arc of the view
set sdc_views 1
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDCS) {
    read_sdc $sdc
}

write_timing_model -library_name $::env(LIBRARY) -cell_name $level $::env(OUT_LIB)
