# ==============================================================================
# check_netlist.tcl
# Netlists and parasitics read back
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set_thread_count $::env(THREADS)

define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach library $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $library
    }
}
read_verilog $::env(NETLIST)
link_design $level

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set ports [dict create]
foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
}
set file [open $::env(PORTS) w]
foreach name [lsort [dict keys $ports]] {
    puts $file [list $name [dict get $ports $name]]
}
close $file
result "netlist ports" "[dict size $ports] linked at three corners" [expr {[dict size $ports] > 0}]

# The supply netlist has the same ports and the two rails
set supplied [declared_ports $::env(NETLIST_PG)]
foreach rail {VDD VSS} {
    dict set ports $rail inout
}
compare_pins "netlist_pg ports" $supplied $ports
foreach rail {VDD VSS} {
    dict unset ports $rail
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A driver without parasitics is allowed only where its pin drives nothing
foreach corner {slow typ fast} {
    read_spef -corner $corner $::env(SPEF_STEM)_$corner.spef
}
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set bare {}
set open 0
set listing 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found [0-9]+ (partially )?unannotated} $line]} {
        set listing 1
    } elseif {[regexp {^Found } $line]} {
        set listing 0
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        set ends 0
        if {$net ni {"" NULL}} {
            set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
        }
        if {$ends > 1} {
            lappend bare $name
        } else {
            incr open
        }
    }
}
if {[llength $bare]} {
    result "spef annotation" "no parasitics for [sample $bare]" 0
} else {
    result "spef annotation" "every net at three corners, $open open outputs" 1
}

# Wire capacitance of the port nets at each corner against typical
set expected [dict create slow $::env(RC_SLOW) fast $::env(RC_FAST)]
set ratios {slow {} fast {}}
foreach port [get_ports *] {
    set net [get_nets -quiet -of_objects $port]
    if {$net in {"" NULL}} {
        continue
    }
    set wire {}
    foreach corner {slow typ fast} {
        with_output_to_variable text {
            report_net -corner $corner -digits 6 [get_full_name $net]
        }
        if {![regexp {Wire capacitance:\s+([0-9.eE+-]+)} $text -> capacitance]} {
            error "no wire capacitance for [get_full_name $net] at $corner"
        }
        dict set wire $corner $capacitance
    }
    if {[dict get $wire typ] < 0.001} {
        continue
    }
    foreach corner {slow fast} {
        dict lappend ratios $corner [expr {[dict get $wire $corner] / [dict get $wire typ]}]
    }
}
foreach corner {slow fast} {
    set values [dict get $ratios $corner]
    set target [dict get $expected $corner]
    set off [lmap value $values {expr {abs($value - $target) > 0.005 ? $value : [continue]}}]
    set detail [format "%d port nets at %.2f of typical" [llength $values] $target]
    if {[llength $off]} {
        set detail "[llength $off] of [llength $values] port nets off [format %.2f $target]"
    }
    result "spef $corner" $detail [expr {[llength $values] > 0 && [llength $off] == 0}]
}
