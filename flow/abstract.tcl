# ==============================================================================
# abstract.tcl
# Slice timing view for one corner, from the routed and extracted slice, and
# its LEF abstract
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $::env(IN_DB)

# The constraints leave out the drivers on the pins for views, since a driver
# would count into every arc of the view
set sdc_views 1
set ::clock_tree_built 1
read_constraints

# Each view takes its own RC corner, as sign-off times the top
set corner $::env(CORNER)
set rules [dict get [list slow $::env(RULES_MAX) typ $::env(RULES_NOMINAL) fast $::env(RULES_MIN)] $corner]
extract_parasitics -for_timing -ext_model_file $rules

file mkdir $::env(VIEWS)
write_timing_model -library_name sgdma_slice_$corner -cell_name sgdma_slice \
    $::env(VIEWS)/sgdma_slice_$corner.lib

# The top routes nothing over the slice, whose layers up to TopMetal1 are in
# use; only the pins and the TopMetal1 supply pins stay open.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/sgdma_slice.lef
}
