# ==============================================================================
# route.tcl
# Global and detailed routing, antenna repair, repair on extracted wires, fill
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl

open_stage $::env(IN_DB)
set ::clock_tree_built 1
read_checked_constraints
tool_hooks route
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set_extraction_rules_file $::env(RULES_MAX)

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route and repair on its estimates
# ------------------------------------------------------------------------------

# The level's own preparation, such as antenna diodes at a block's edge
if {[info procs prepare_routing] ne ""} {
    prepare_routing
}

global_route -congestion_iterations 50 -congestion_report_file $reports/8_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
claim_region_cells
detailed_placement
connect_supplies
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing 8_groute

# ------------------------------------------------------------------------------
# Detailed route, antennas and repair on extracted wires
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1
repair_antennas $diode_cell -ratio_margin 10
detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1
connect_supplies

# Repair on extracted wires, where the router has a step for it
tool_hooks routed

# ------------------------------------------------------------------------------
# Fill and checks
# ------------------------------------------------------------------------------

filler_placement $fill_cells
connect_supplies
check_placement -verbose -report_file_name $reports/8_route_placement.rpt
check_macros $macro_orients
check_grid

check_antennas -report_file $reports/8_route_antenna.rpt
drt::check_drc -output_file $reports/8_route_drc_final.rpt

extract_corners 8_route
report_stage_timing 8_route
report_clock_tree_figures 8_route
report_cell_usage > $reports/8_route_cells.txt

write_stage route
