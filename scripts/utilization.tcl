# ==============================================================================
# utilization.tcl
# Utilization of the final layout against its limit
# ==============================================================================

source [file join [file dirname [info script]] layout_session.tcl]

set report [setting REPORT]
set limit  [setting UTILIZATION_LIMIT]

open_level

set block [ord::get_db_block]
proc microns {value} {
    return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

# Every placed standard cell counts except fill and decap (class SPACER),
# so the clock tree, repair buffers, diodes and taps are in
set cell_area  0.0
set fill_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0} {
    error "the layout has no core area"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set verdict [expr {$utilization > $limit ? "FAIL" : "PASS"}]
write_report $report [list \
    [format "%-26s %14d" standard_cells $cells] \
    [format "%-26s %14.1f" standard_cell_area_um2 $cell_area] \
    [format "%-26s %14.1f" macro_area_um2 $macro_area] \
    [format "%-26s %14.1f" fill_area_um2 $fill_area] \
    [format "%-26s %14.1f" core_area_um2 $core_area] \
    [format "%-26s %14.2f" utilization_pct $utilization] \
    [format "%-26s %14.2f" limit_pct $limit] \
    $verdict]

if {$verdict ne "PASS"} {
    exit 1
}
