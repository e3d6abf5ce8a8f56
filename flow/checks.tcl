# ==============================================================================
# checks.tcl
# Stage checks that stop the flow
# ==============================================================================

# Constraints are read with their messages kept: a name that matches nothing
# would otherwise leave a clock or delay off without stopping the flow.
proc read_checked_constraints {} {
    with_output_to_variable messages {
        read_constraints
    }
    puts -nonewline $messages
    set misses {}
    foreach line [split $messages "\n"] {
        if {[regexp {not found|matches nothing|no (ports|pins|cells|nets|clocks) (matched|found)} $line]} {
            lappend misses $line
        }
    }
    if {[llength $misses] > 0} {
        error "constraints name objects that do not exist:\n[join $misses \n]"
    }
}

# An endpoint counts as constrained when some check times it. The timer's own
# list also names pins that only a set_max_delay from an unclocked input
# bounds (scan_en at the scan cells in the flow's mode); those are timed.
proc check_constrained_endpoints {} {
    with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints
    }
    set listed {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> pin]} {
            lappend listed $pin
        }
    }
    set untimed {}
    set unread {}
    if {[llength $listed] > 0} {
        set timed [dict create]
        set objects [concat [get_pins -quiet $listed] [get_ports -quiet $listed]]
        set ends [find_timing_paths -to $objects -path_delay max \
            -group_path_count [llength $listed] -endpoint_path_count 1]
        foreach end $ends {
            dict set timed [get_full_name [$end pin]] 1
        }
        foreach pin $listed {
            if {[dict exists $timed $pin]} {
                continue
            }
            # An input port that reaches no pin is no endpoint: sign-off's
            # structure check judges it as an unread input
            set bterm [[block] findBTerm $pin]
            if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
                    && [llength [[$bterm getNet] getITerms]] == 0} {
                lappend unread $pin
                continue
            }
            lappend untimed $pin
        }
    }
    with_output_to_variable clocks {
        check_setup -verbose -no_clock -generated_clocks
    }
    set file [open $::reports/check_setup.txt w]
    puts $file "timed only by a path delay: [expr {[llength $listed] - [llength $untimed] - [llength $unread]}]"
    puts $file "unread inputs: [llength $unread] [lsort $unread]"
    puts $file "unconstrained: [llength $untimed]"
    puts $file [join $untimed "\n"]
    puts $file [string trim $clocks]
    close $file
    if {[llength $untimed] > 0 || [string trim $clocks] ne ""} {
        error "unconstrained or unclocked endpoints: [llength $untimed], such as [lrange $untimed 0 9]\n$clocks"
    }
}

# Macros inside the core, on the manufacturing grid, apart, fixed and in an
# orientation that the settings allow
proc check_macros {orientations} {
    set block [block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend faults "$name is turned [$inst getOrient]"
        }
        foreach {other other_corners} $boxes {
            lassign $other_corners x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $corners
    }
    if {[llength $faults] > 0} {
        error "illegal macro placement:\n[join $faults \n]"
    }
    puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Every supply pin of every instance on a net of its kind
proc check_supply_pins {} {
    set faults {}
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults] > 0} {
        error "[llength $faults] supply pins off their net, such as [lrange $faults 0 9]"
    }
}

proc check_grid {} {
    check_supply_pins
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            check_power_grid -net [$net getName] -error_file $::reports/grid_[$net getName].rpt
        }
    }
}
