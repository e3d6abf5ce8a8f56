# ==============================================================================
# check_liberty.tcl
# Timing view of one corner read back
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set_thread_count $::env(THREADS)

set corner $::env(CORNER)
read_liberty $::env(LIBERTY)
set cell [get_lib_cells -quiet */$level]
if {[llength $cell] != 1} {
    result "liberty $corner pins" "no cell $level" 0
    exit 1
}

set pins [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
    dict set pins [get_name $pin] [get_property $pin direction]
}
compare_pins "liberty $corner pins" $pins [read_ports]

# Supply pins and arcs as the timer reports them
with_output_to_variable text {
    report_lib_cell [get_full_name $cell]
}
set supplies {}
set arcs {}
set arc ""
set in_arcs 0
foreach line [split $text "\n"] {
    if {$line eq "Timing arcs"} {
        set in_arcs 1
    } elseif {!$in_arcs && [regexp {^ (\S+) (power|ground)$} $line -> name kind]} {
        lappend supplies "$name $kind"
    } elseif {$in_arcs && [regexp {^ (\S+) -> (\S+)$} $line -> from to]} {
        set arc "$from -> $to"
    } elseif {$in_arcs && $arc ne "" && [regexp {^  ([^\^v].*)$} $line -> role]} {
        lappend arcs "$arc $role"
        set arc ""
    }
}
set supplies [lsort $supplies]
result "liberty $corner supplies" [join $supplies {, }] [expr {$supplies eq {{VDD power} {VSS ground}}}]

set file [open $::env(ARCS) w]
puts $file [join [lsort $arcs] "\n"]
close $file
set checks [llength [lsearch -all -regexp $arcs { (setup|hold)$}]]
set outputs [llength [lsearch -all -regexp $arcs {Clk to Q$}]]
result "liberty $corner arcs" "[llength $arcs] arcs, $checks checks, $outputs clock to output" \
    [expr {$checks > 0 && $outputs > 0}]
