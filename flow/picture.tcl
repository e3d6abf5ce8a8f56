# ==============================================================================
# picture.tcl
# Layout and congestion pictures from a DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set long [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
set short [expr {min([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]

# Cells, macros and pins; signal wires and the grid's straps hidden
set options {}
foreach {control visible} {
    "Nets/Power"            false
    "Nets/Ground"           false
    "Instances/Physical/*"  false
    "Misc/Scale bar"        true
} {
    lappend options -display_option [list $control $visible]
}

# The viewer draws no heat map without its window, so each gcell edge of the
# router's congestion report is drawn as an obstruction: vertical overflow
# on TopMetal2, horizontal on TopMetal1, over the macros and an empty core.
# A route with no edge over leaves no report, and the map shows the layout alone.
if {$::env(KIND) eq "congestion"} {
    set tech [ord::get_db_tech]
    set layers [dict create Vertical [$tech findLayer TopMetal2] Horizontal [$tech findLayer TopMetal1]]
    set report ""
    if {[file exists $::env(CONGESTION)]} {
        set channel [open $::env(CONGESTION)]
        set report [read $channel]
        close $channel
    }
    set direction ""
    foreach line [split $report "\n"] {
        regexp {violation type: (\w+)} $line -> direction
        if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            odb::dbObstruction_create $block [dict get $layers $direction] \
                [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
                [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
        }
    }
    lappend options -display_option [list "Nets/*" false]
    lappend options -display_option [list "Instances/StdCells/*" false]
}

# Microns a pixel: fine for review, or as given for a small picture
set resolution [expr {max($long / 4000.0, $short / 1600.0)}]
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PICTURE)
