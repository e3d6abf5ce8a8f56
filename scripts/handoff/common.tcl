# ==============================================================================
# common.tcl
# Result lines and port lists of the hand-off read-back
# ==============================================================================

# Each part of the check appends its result lines to REPORT
set level  $::env(LEVEL)
set report $::env(REPORT)

proc result {item detail passed} {
    set line [format "%-24s %-52s %s" $item $detail [expr {$passed ? "PASS" : "FAIL"}]]
    set file [open $::report a]
    puts $file $line
    close $file
    puts $line
}

# A few names of a list, for a report line
proc sample {names} {
    set names [lsort $names]
    if {[llength $names] > 3} {
        return "[join [lrange $names 0 2] {, }] and [expr {[llength $names] - 3}] more"
    }
    return [join $names {, }]
}

# Port list as written by the netlist step: name and direction a line
proc read_ports {} {
    set ports [dict create]
    set file [open $::env(PORTS)]
    while {[gets $file line] >= 0} {
        dict set ports [lindex $line 0] [lindex $line 1]
    }
    close $file
    if {[dict size $ports] == 0} {
        error "no ports in $::env(PORTS)"
    }
    return $ports
}

# Names missing, extra or of another direction, against the ports
proc compare_pins {item pins ports} {
    set missing {}
    set turned {}
    dict for {name direction} $ports {
        if {![dict exists $pins $name]} {
            lappend missing $name
        } elseif {[dict get $pins $name] ne $direction} {
            lappend turned $name
        }
    }
    set extra {}
    dict for {name direction} $pins {
        if {![dict exists $ports $name]} {
            lappend extra $name
        }
    }
    set faults {}
    if {[llength $missing]} {
        lappend faults "missing [sample $missing]"
    }
    if {[llength $extra]} {
        lappend faults "not ports [sample $extra]"
    }
    if {[llength $turned]} {
        lappend faults "direction [sample $turned]"
    }
    if {[llength $faults]} {
        result $item [join $faults {; }] 0
    } else {
        result $item "[dict size $pins] match the netlist" 1
    }
}

# Ports of a netlist's top module, from its declarations
proc declared_ports {netlist} {
    set file [open $netlist]
    set text [read $file]
    close $file
    set start [string first "module $::level " $text]
    if {$start < 0} {
        set start [string first "module $::level(" $text]
    }
    if {$start < 0} {
        error "no module $::level in $netlist"
    }
    set end [string first "endmodule" $text $start]
    set ports [dict create]
    foreach line [split [string range $text $start $end] "\n"] {
        if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
            continue
        }
        if {$msb eq ""} {
            dict set ports $name $direction
            continue
        }
        set step [expr {$msb >= $lsb ? 1 : -1}]
        for {set bit $lsb} {$bit != $msb + $step} {incr bit $step} {
            dict set ports "$name\[$bit\]" $direction
        }
    }
    return $ports
}
