# ==============================================================================
# place.tcl
# Global placement, scan stitching, legalization and repair
# ==============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

read_db $::env(IN_DB)
read_checked_constraints
tool_hooks place
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# ------------------------------------------------------------------------------
# Global placement and scan
# ------------------------------------------------------------------------------

# Regions of the level, where it has any
if {[file exists $::env(FLOW_DIR)/$level/regions.tcl]} {
    source $::env(FLOW_DIR)/$level/regions.tcl
}

set routability {}
if {[info exists place_routability]} {
    set routability [list -routability_driven -routability_target_rc_metric $place_routability]
}

# Tie nets stay out of the placer's repair, which buffers them like signals
set tie_nets {}
if {$ties_by_repair} {
    foreach inst [instances_of sg13g2_tie*] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend tie_nets [get_nets [[$iterm getNet] getName]]
            }
        }
    }
    set_dont_touch $tie_nets
}

global_placement -timing_driven {*}$routability -density $place_density

if {[llength $tie_nets] > 0} {
    unset_dont_touch $tie_nets
}

# Chains follow the placement, so that shift wiring stays short. The chain
# ports' exceptions matched no path before the stitching, and are read again.
stitch_scan_chains $scan_chains $scan_band $first_stages
read_checked_constraints

# Every pin meets a buffer of its own, so that the level outside sees one
# known load and drive, whatever logic stands behind the pin
buffer_ports -inputs -outputs

# ------------------------------------------------------------------------------
# Legalization and repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
if {!$ties_by_repair} {
    repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
    repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
}
claim_region_cells
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
claim_region_cells
detailed_placement
connect_supplies

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

check_placement -verbose -report_file_name $reports/5_place_placement.rpt
check_macros $macro_orients
check_grid
check_constrained_endpoints

estimate_parasitics -placement
report_stage_timing 5_place
report_design_area
report_cell_usage > $reports/5_place_cells.txt

set file [open $reports/5_place_area.txt w]
puts $file [format "%-28s %12.1f" cell_area_um2 [cell_area_after_scan]]
puts $file [format "%-28s %12.1f" macro_area_um2 [macro_area]]
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts $file [format "%-28s %12.3f" utilization [expr {([cell_area_after_scan] + [macro_area]) / $core_area}]]
close $file

write_stage place
