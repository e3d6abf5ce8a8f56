# ==============================================================================
# cts.tcl
# Clock trees, then setup and hold repair on the propagated clocks
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

read_db $::env(IN_DB)
read_checked_constraints
tool_hooks cts
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The level's own preparation: the top's trunk rule and its slices' entry
# buffers
if {[info procs prepare_clock_trees] ne ""} {
    prepare_clock_trees
}

# Liberty's fanout limit of 8 binds the tree's leaves too
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
    -apply_ndr $cts_ndr

# Constraints again, now with propagated clocks
set ::clock_tree_built 1
read_checked_constraints

if {[info procs finish_clock_trees] ne ""} {
    finish_clock_trees
}

estimate_parasitics -placement
detailed_placement

# ------------------------------------------------------------------------------
# Repair on the built trees
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
claim_region_cells
detailed_placement
connect_supplies

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_placement -verbose -report_file_name $reports/7_cts_placement.rpt
check_macros $macro_orients
check_grid
check_constrained_endpoints

estimate_parasitics -placement
report_stage_timing 7_cts
report_clock_tree_figures 7_cts
report_cell_usage > $reports/7_cts_cells.txt

write_stage cts
