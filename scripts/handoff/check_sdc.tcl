# ==============================================================================
# check_sdc.tcl
# One mode's constraints read back on the netlist
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set sdc  $::env(SDC)

# The file must stand alone
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s+(\S+)} $text -> sourced]} {
    result "sdc $mode" "sources $sourced" 0
    exit 1
}

set_thread_count $::env(THREADS)

# All three corners are loaded, so that a library named in the file is
# found at each of them
define_corners slow typ fast
foreach corner {slow typ fast} {
    foreach library $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $library
    }
}
read_verilog $::env(NETLIST)
link_design $level

# Every warning of the timer counts, not only a name that matches nothing
set failed [catch {
    with_output_to_variable messages {
        read_sdc $sdc
    }
} error]
if {$failed} {
    result "sdc $mode" "not read: [string range $error 0 40]" 0
    exit 1
}
puts -nonewline $messages

set warnings [regexp -all -line -nocase {^.*(warning|error).*$} $messages]
set clocks [llength [all_clocks]]
set detail "$clocks clocks, $warnings warnings"
if {$warnings} {
    regexp -line -nocase {^.*(?:warning|error).*$} $messages first
    set detail "$warnings warnings, first: [string range [string trim $first] 0 30]"
}
result "sdc $mode" $detail [expr {$warnings == 0 && $clocks > 0}]
