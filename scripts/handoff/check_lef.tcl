# ==============================================================================
# check_lef.tcl
# Abstract read back against the netlist
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
set master NULL
foreach library [[ord::get_db] getLibs] {
    set master [$library findMaster $level]
    if {$master ne "NULL"} {
        break
    }
}
if {$master eq "NULL"} {
    result "lef pins" "no macro $level" 0
    exit 1
}

set pins [dict create]
set supplies {}
foreach term [$master getMTerms] {
    set shapes 0
    foreach pin [$term getMPins] {
        incr shapes [llength [$pin getGeometry]]
    }
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies "[$term getName] [string tolower [$term getSigType]] $shapes"
        continue
    }
    if {$shapes == 0} {
        continue
    }
    dict set pins [$term getName] [string tolower [$term getIoType]]
}
compare_pins "lef pins" $pins [read_ports]

set rails [lmap supply $supplies {lrange $supply 0 1}]
set missing [lmap rail {{VDD power} {VSS ground}} {expr {$rail in $rails ? [continue] : [join $rail]}}]
set bare [lmap supply $supplies {expr {[lindex $supply 2] > 0 ? [continue] : [lindex $supply 0]}}]
if {[llength $missing]} {
    result "lef supplies" "missing [join $missing {, }]" 0
} elseif {[llength $bare]} {
    result "lef supplies" "no shapes on [join $bare {, }]" 0
} else {
    result "lef supplies" "[join [lsort $rails] {, }], with shapes" 1
}

set layers {}
foreach box [$master getObstructions] {
    dict set layers [[$box getTechLayer] getName] 1
}
set open [lmap layer $::env(LAYERS) {expr {[dict exists $layers $layer] ? [continue] : $layer}}]
if {[llength $open]} {
    result "lef obstructions" "none on [join $open {, }]" 0
} else {
    result "lef obstructions" [join $::env(LAYERS) { }] 1
}
