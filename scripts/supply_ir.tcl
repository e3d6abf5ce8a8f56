# ==============================================================================
# supply_ir.tcl
# Static drop of each rail, per level and summed
# ==============================================================================

source [file join [file dirname [info script]] supply_session.tcl]

set report      [setting REPORT]
set level_limit [setting LEVEL_LIMIT_PCT]
set total_limit [setting TOTAL_LIMIT_PCT]

# ------------------------------------------------------------------------------
# Drop per rail
# ------------------------------------------------------------------------------

# The drop is taken at the worst supply pin of any instance, against the
# supply voltage on VDD and against zero on VSS
set lines [list \
    [format "Power at the workload: %.2f mW (own cells %.2f mW, blocks %.2f mW), %s, drops scaled by %.2f" \
        [expr {$total_power * 1e3}] [expr {$own_power * 1e3}] [expr {$block_power * 1e3}] $power_basis $power_scale] \
    "" \
    [format "%-6s %8s %12s %12s %10s %10s  %s" rail sources drop_mV scaled_mV scaled_pct limit_pct worst_pin]]
set failed 0
set drops [dict create]
foreach net_name {VDD VSS} {
    set sources [solve_rail $net_name]
    set worst -1.0
    set where ""
    foreach row [read_csv $output_dir/${net_name}_voltage.csv 6] {
        lassign $row instance terminal layer x y volts
        set drop [expr {$net_name eq "VDD" ? $supply_voltage - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where "$instance/$terminal at ($x, $y)"
        }
    }
    set scaled [expr {$worst * $power_scale}]
    set percent [expr {100.0 * $scaled / $supply_voltage}]
    dict set drops $net_name $scaled
    set verdict PASS
    if {$percent > $level_limit} {
        set verdict FAIL
        set failed 1
    }
    lappend lines [format "%-6s %8d %12.3f %12.3f %10.3f %10.3f  %s  %s" \
        $net_name $sources [expr {$worst * 1e3}] [expr {$scaled * 1e3}] $percent $level_limit $verdict $where]
}

# ------------------------------------------------------------------------------
# Sum with the block below
# ------------------------------------------------------------------------------

# A block's rails hang from this level's, so their drops add. LOWER_REPORT
# is the block's own report of this script.
if {[info exists ::env(LOWER_REPORT)] && $::env(LOWER_REPORT) ne ""} {
    set channel [open $::env(LOWER_REPORT)]
    set text [read $channel]
    close $channel
    lappend lines "" [format "%-6s %12s %12s %12s %10s %10s" rail this_mV block_mV sum_mV sum_pct limit_pct]
    foreach net_name {VDD VSS} {
        if {![regexp -line "^$net_name\\s+\\S+\\s+\\S+\\s+(\\S+)\\s" $text -> lower]} {
            error "$::env(LOWER_REPORT) gives no drop for $net_name"
        }
        set own [expr {[dict get $drops $net_name] * 1e3}]
        set sum [expr {$own + $lower}]
        set percent [expr {100.0 * $sum / 1e3 / $supply_voltage}]
        set verdict PASS
        if {$percent > $total_limit} {
            set verdict FAIL
            set failed 1
        }
        lappend lines [format "%-6s %12.3f %12.3f %12.3f %10.3f %10.3f  %s" \
            $net_name $own $lower $sum $percent $total_limit $verdict]
    }
}

lappend lines "" [expr {$failed ? "FAIL" : "PASS"}]
write_report $report $lines

if {$failed} {
    exit 1
}
