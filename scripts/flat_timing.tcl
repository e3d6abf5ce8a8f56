# ==============================================================================
# flat_timing.tcl
# Flat setup and hold for one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] layout_session.tcl]

set mode   [setting MODE]
set corner [setting CORNER]
set report [setting REPORT]

read_libraries
open_level
read_parasitics
read_mode_constraints

# ------------------------------------------------------------------------------
# Parasitics on every wire
# ------------------------------------------------------------------------------

# A net left without parasitics would be timed as a bare pin load. One that
# carries only a constant (a tie cell's net) has no arrival and is listed
# without failing the check.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
set constant {}
set listing 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found [0-9]+ } $line]} {
        set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [get_property $pin arrival_max_rise] eq "-INF"
                && [get_property $pin arrival_max_fall] eq "-INF"} {
            lappend constant $name
        } else {
            lappend unannotated $name
        }
    }
}

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]

# Worst slack between registers alone. The port budgets count from the mean
# clock arrival at the registers, which here takes in the blocks' registers
# too, so port paths can read otherwise than at sign-off.
proc register_slack {delay} {
    set ends [find_timing_paths -from [all_registers] -to [all_registers] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return 0.0
    }
    return [get_property [lindex $ends 0] slack]
}
set register_setup [register_slack max]
set register_hold  [register_slack min]

set paths [file rootname $report]_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 > $paths
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $paths

set verdict PASS
if {$setup_wns < 0 || $hold_wns < 0 || [llength $unannotated] > 0} {
    set verdict FAIL
}
set lines [list [format "%-8s %-6s %10.3f %10.3f %10.3f %10.3f %8d %s" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns [llength $unannotated] $verdict]]
lappend lines [format "         between registers: setup %.3f, hold %.3f" $register_setup $register_hold]
foreach name [lrange $unannotated 0 9] {
    lappend lines "         no parasitics on the net of $name"
}
if {[llength $unannotated] > 10} {
    lappend lines "         and [expr {[llength $unannotated] - 10}] more such nets"
}
if {[llength $constant] > 0} {
    lappend lines "         no parasitics on [llength $constant] constant nets, such as [lindex $constant 0]"
}
write_report $report $lines

if {$verdict ne "PASS"} {
    exit 1
}
