# ==============================================================================
# clock_spread.tcl
# Clock insertion and skew at register pins, flat
# ==============================================================================

source [file join [file dirname [info script]] layout_session.tcl]

set report          [setting REPORT]
set clocks          [setting SPREAD_CLOCKS]
set insertion_limit [setting INSERTION_LIMIT]
set skew_limit      [setting SKEW_LIMIT]

read_libraries
open_level
read_parasitics
read_mode_constraints

# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------

# Each block instance is a group of its own, and the level's own registers
# another
set blocks {}
if {[info exists ::env(BLOCK_SPEF)]} {
    foreach {module file} $::env(BLOCK_SPEF) {
        set blocks [concat $blocks [block_instances $module]]
    }
}

proc group_of {name} {
    foreach block $::blocks {
        if {[string first $block/ $name] == 0} {
            return $block
        }
    }
    return own
}

proc is_memory {pin} {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    return [expr {[get_property $cell is_memory] || [get_property $cell is_macro]}]
}

proc spread {times} {
    if {[llength $times] == 0} {
        return [list 0 - - -]
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list [llength $times] [format %.3f $low] [format %.3f $high] [format %.3f [expr {$high - $low}]]]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# The late arrival of the rising edge, 5% derate included, at the slow
# corner, counted from the clock's edge at its port. Skew is the largest
# minus the smallest arrival over the flip-flops of one clock. SRAM clock
# pins are listed apart and not judged, since the limits count registers.
set lines {}
set failed 0
foreach clock_name $clocks {
    set clock [get_clocks $clock_name]
    set edge [expr {[lindex [$clock waveform] 0] * 1e9}]
    set arrivals [dict create]
    set memories {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival in {INF -INF}} {
            error "no arrival of $clock_name at [get_full_name $pin]"
        }
        set arrival [expr {$arrival - $edge}]
        if {[is_memory $pin]} {
            lappend memories $arrival
            continue
        }
        dict lappend arrivals [group_of [get_full_name $pin]] $arrival
        dict lappend arrivals all $arrival
    }
    if {![dict exists $arrivals all]} {
        error "clock $clock_name reaches no flip-flop"
    }

    lappend lines "Clock $clock_name, late rising arrival at register clock pins (ns)"
    lappend lines [format "%-12s %9s %9s %9s %9s" group registers min max skew]
    foreach group [concat $blocks own all] {
        if {[dict exists $arrivals $group]} {
            lappend lines [format "%-12s %9s %9s %9s %9s" $group {*}[spread [dict get $arrivals $group]]]
        }
    }
    set slices {}
    foreach block $blocks {
        if {[dict exists $arrivals $block]} {
            set slices [concat $slices [dict get $arrivals $block]]
        }
    }
    if {[llength $slices] > 0} {
        lappend lines [format "%-12s %9s %9s %9s %9s" blocks {*}[spread $slices]]
    }
    lappend lines [format "%-12s %9s %9s %9s %9s" sram_pins {*}[spread $memories]]

    lassign [spread [dict get $arrivals all]] count low high skew
    set verdict PASS
    if {$high > $insertion_limit} {
        set verdict FAIL
        set failed 1
    }
    lappend lines [format "%-24s %9.3f ns, limit %.3f ns  %s" "insertion $clock_name" $high $insertion_limit $verdict]
    set verdict PASS
    if {$skew > $skew_limit} {
        set verdict FAIL
        set failed 1
    }
    lappend lines [format "%-24s %9.3f ns, limit %.3f ns  %s" "skew $clock_name" $skew $skew_limit $verdict]
    lappend lines ""
}

lappend lines [expr {$failed ? "FAIL" : "PASS"}]
write_report $report $lines

if {$failed} {
    exit 1
}
