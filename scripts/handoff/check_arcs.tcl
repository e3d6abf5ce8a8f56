# ==============================================================================
# check_arcs.tcl
# Timing arcs of every corner compared
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set corners $::env(CORNERS)
foreach corner $corners {
    set path $::env(ARCS_STEM)_$corner.txt
    if {![file exists $path]} {
        result "arcs $corner" "not written" 0
        exit 1
    }
    set file [open $path]
    set arcs($corner) [lsort -unique [split [string trim [read $file]] "\n"]]
    close $file
}
set first [lindex $corners 0]
foreach corner [lrange $corners 1 end] {
    set only_first [lmap arc $arcs($first) {expr {$arc in $arcs($corner) ? [continue] : $arc}}]
    set only_here [lmap arc $arcs($corner) {expr {$arc in $arcs($first) ? [continue] : $arc}}]
    set faults {}
    if {[llength $only_first]} {
        lappend faults "missing [sample $only_first]"
    }
    if {[llength $only_here]} {
        lappend faults "only here [sample $only_here]"
    }
    if {[llength $faults]} {
        result "arcs $corner" [join $faults {; }] 0
    } else {
        result "arcs $corner" "[llength $arcs($corner)] as at $first" 1
    }
}
