# ==============================================================================
# final_parasitics.tcl
# Final layout's parasitics at each RC corner
# ==============================================================================

# Runs in OpenROAD, whose extraction is the one that sign-off runs. The
# router's own reads small nets about a tenth higher, which cost the top's
# final report 190 ps of setup at the slow corner.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

source $::env(FLOW_DIR)/cut_resistance.tcl
restore_cut_resistance

define_process_corner -ext_model_index 0 X
foreach {corner rules} [list slow $::env(RULES_MAX) typ $::env(RULES_NOMINAL) fast $::env(RULES_MIN)] {
    extract_parasitics -ext_model_file $rules
    write_spef $::env(SPEF_STEM)_$corner.spef
}
